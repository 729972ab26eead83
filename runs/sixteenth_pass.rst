Sixteenth pass: closing passes on the routed block
===================================================

Run sixteenth-pass lays out the RTL of b61ec3b again, the sequencer's
``act_ready`` fix included, with four closing stages after the hold stage
(c2dc89b). It ran in a clean clone at 14 threads, with the build in a
folder of its own, in three invocations of make that each kept the stages
whose inputs were unchanged:

- ``make eco_hold NUM_CORES=14`` at 00b490f, stopped as the hold stage
  started;
- ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` at 2ee9837, stopped
  as the skew stage started, because c2dc89b added two settings that the
  running make had not read;
- ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` at c2dc89b, from the
  skew stage to the end of the sign-off and the own checks. The clone moved
  on to 1796607, which changes signoff/pending alone, before the sign-off.

No stage's files or stamps were changed by hand. Every database up to the
hold stage is byte for byte that of run fifteenth-pass, which the same
stages at the same thread count wrote from the same inputs.

2ee9837 appended the closing settings after the ECO section of
flow/config.mk, and the blank line before the new heading became part of
the ECO section. That changed the ECO stages' input hash, so the second
invocation ran the three ECO passes again (about 50 minutes). Their
results are again those of run fifteenth-pass.

Why
---

Run fifteenth-pass carried the fix but missed setup by 0.251 ns, left
eight tree buffers at 16 loads and one ECO buffer at 432.5 fF, used 55.83%
of the L and put Metal1 at 1.176 times its derated limit. None of those
paths, cells or rail segments runs through the changed term, and the
losses came with the layout.

The closing stages
------------------

Each stage works on a fresh extraction of the one before and routes only
the nets that it changed.

- 5_6_close repairs every pin over a limit on the extraction
  (``fanout49371`` became a buf_2), lets flops whose RESET_B ties lie in
  one 20 um square share the tie nearest their middle, up to 8 loads
  (4,902 of 9,062 ties removed), and splits each tree buffer over 8 loads
  into copies of half its strength beside each group of loads (the eight
  16-load buffers of the integrator's gated clock).
- 5_7_skew puts a delay cell in front of the leaf buffer of each endpoint
  that still misses, where the paths that the leaf's sinks launch keep
  0.05 ns and the paths into them keep their hold, over four rounds (14
  leaves). It then sizes the cells on the paths under 0.1 ns with every net
  kept on its extraction, buffers a flop whose Q pin drives 0.1 pF or more
  on a path under zero, and repairs hold.
- 5_8_close_hold sizes once more on its own extraction, buffers heavy flop
  outputs, repairs func hold, and splits nets over the fanout limit (two,
  one of them ``fanout49371``, which the router's antenna diode had taken
  to 9 loads).
- 5_9_close_shift repairs shift hold at the fast corner alone, as the hold
  stage does (18 hold buffers, from +0.024 ns to +0.050 ns).

Sizing keeps the extraction because the repair's estimates do not. On a
copy of run fifteenth-pass's hold database, ``repair_timing`` read
-0.018 ns where the extraction of its routed result read -0.201 ns. It
estimates again every net of a cell that it resizes, and on that block a
net that routes to more than 0.2 pF carries a median of 1.61 times its
placement estimate (90th percentile 2.90). ``replace_cell`` leaves the
extracted parasitics in place, so each size is judged on the routed wire.
A larger size stays only where the path through the cell gains 5 ps and
the paths through the drivers of its inputs lose nothing.

Flow figures
------------

=====================================  ========================  ========================
Figure                                 Run fifteenth-pass        Run sixteenth-pass
=====================================  ========================  ========================
Hold stage, extracted                  -0.251 ns (TNS -1.55)     the same database
After 5_6_close, extracted             not run                   -0.252 ns (TNS -2.14), hold -0.053 / -0.136 ns
After the delay cells, estimate        not run                   -0.234 ns (TNS -1.13)
Sizing rounds on the extraction        not run                   -0.192, -0.065, -0.044 ns
After 5_7_skew, extracted              not run                   -0.053 ns (TNS -0.10), fast hold +0.040 ns
Final setup, flow report               -0.251 ns (TNS -1.55)     +0.014 ns (TNS 0)
Final setup, sign-off                  -0.251 ns (TNS -3.07)     -0.131 ns (TNS -0.24)
Final hold, slow / fast                +0.117 / +0.052 ns        +0.112 / +0.050 ns
Cells, area over the L                 94,307, 55.83%            89,693, 55.09%
=====================================  ========================  ========================

Stage times at 14 threads: 5_6_close 574 s, 5_7_skew 1,150 s,
5_8_close_hold 815 s and 5_9_close_shift 317 s, with about 60 s for each
extraction. Every route ended with 0 markers, 0 antenna nets and 0 open
nets.

The flow's final report and the sign-off disagree on one group of paths.
The mode's SDC picks the register nearest the clock's mean arrival as the
reference of every port budget, and the flow's ECO sessions read the SDC
before the extraction, so they pick it on estimated clock wires. Sign-off
reads the SDC after its extraction and picks ``u_result.fifo[8][50]``
(2.296 ns), about 0.125 ns later than the flow's pick, so paths from
``res_ready`` lose that much. A session at the slow corner that read the
SDC after the run's extraction reproduced the sign-off's -0.1306 ns and
TNS -0.2375 ns exactly, and sizing on the extraction in that session left
the worst path at -0.131 ns::

         3  381.8630    0.5971    0.5777    6.6238 ^ res_ready (in)
         8  198.5431    0.0833    0.4107    8.2891 ^ place27447/X (sg13g2_buf_16)
         1   23.0208    0.3067    0.4184    8.7076 v _254005_/Y (sg13g2_o21ai_1)
         1   13.3921    0.2746    0.3562    9.0637 ^ _254052_/Y (sg13g2_o21ai_1)
                                            -0.1306   slack (VIOLATED)

The pop select from ``res_ready`` fans out through two levels of buf_16
to the 64 bits of ``u_result.word_held``. The skew stage left that
endpoint's leaf (``clkbuf_leaf_132_clk_regs``) alone, because the paths
from ``res_ready`` into it had only 0.047 ns of hold against the flow's
reference. Against sign-off's reference they have 0.254 ns at the fast
corner. In sessions that read the SDC after the final extraction, one
corner at a time, a dlygate4sd1_1 in front of that leaf took
``word_held[51]`` to +0.071 ns at the slow corner with 0.152 ns of hold
left at the fast corner, and the block's worst setup to -0.073 ns, at
another bit of the held word.

Sign-off
--------

The closing stages were tried first on a copy of run fifteenth-pass's hold
database at 14 threads (run closing-trial in the table of runs), and the
run repeats that trial: its databases from 5_6_close to 5_9_close_shift are
byte for byte the trial's. The sign-off ran in the make after the closing stages, from the clone at
1796607, which had moved on from c2dc89b by a change of signoff/pending
alone::

    PASS  electrical   19 of 19 items passed, 312 s
    OPEN  slack        41 of 42 items passed, 323 s
            fail setup/func/slow_1p08V_125C: -0.1306 ns (at least 0), res_ready to u_result.word_held[51]$_DFFE_PP_/D; 4 of 20587 endpoints miss, by 0.2375 ns in all
    PASS  lvs          11 of 11 items passed, 669 s
    PASS  drc          3 of 3 items passed, 2263 s
    SIGNOFF OPEN mvem (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: bench, mutants (27 of 30, control 17 of 20, the
same six survivors), coverage (99.5% of lines, 98.7% of branches), the
netlist simulation (24 of 24, ``overrun,act_room`` among them), equivalence,
routing, antenna, clocks (port skew at most 0.319 ns in func), power
(189.8 mW), IR (1.05% at peak), DRC and LVS, which compared 278,662
instances with the shared ties. Hold is +0.050 ns at the fast corner in
both modes. The pending rows had been written from the trial before the
sign-off started, and the run gave the same figures.

The make's own checks gave 8 passed and 3 failed. The assertions (12 of 12
runs), the four-state run, the scan flush (8 chains, 0 bits wrong), the
clock tree (registers 1.896 to 2.798 ns, skew 0.902 ns, SRAM pins up to
2.635 ns), the power sources and the views pass. The reset path check
fails at -0.052 ns into ``u_flow[0]``'s BIST write enable through two hold
delay cells, as in run fifteenth-pass, while ``act_ready``, ``map_ready``
and ``res_valid`` meet their output delays (+1.884, +1.847 and +0.382 ns).
Utilisation fails at 55.09% (89,693 cells, 1,416,194 um2) against 52%, and
the power check on Metal1 as below.

Electromigration
----------------

The own power check on the sign-off's IR files still fails on Metal1,
at 1.206 times the derated limit on 18 rail segments (run fifteenth-pass:
1.176 on 14). Every layer above is within, Metal5 at 0.902, and drop at
1.25 x peak is 1.31% (VDD) and 1.27% (VSS)::

    Metal1     1 mA/um     0.6     787844  0.724            0.319                       1.206        18    VSS (386.3, 1372.1)

The split took run fifteenth-pass's worst segment, beside
``clkbuf_3_1_0_integ_clk`` at (380.1, 1152.9), from 0.248 mA to 0.211 mA
at peak, just at the limit of 0.211 mA. The worst segments now are:

=====================  ====  =============  =====================================
Rail segment (um)      Net   At peak (mA)   Beside
=====================  ====  =============  =====================================
(386.6, 1372.1)        VSS   0.255          ``clkbuf_7_37__f_clk_regs`` and
                                            ``clkbuf_4_9_0_mapidx_clk`` (buf_16)
(443.2, 1168.0)        VSS   0.223          ``clkbuf_leaf_72_integ_clk``
(516.5 to 529.8,       VSS   0.218          ``delaybuf_9_clk``,
1145.3)                                     ``clkbuf_5_5__f_mapidx_clk``,
                                            ``clkbuf_7_24_0_integ_clk`` (buf_16)
(524.4, 1168.0)        VSS   0.217          ``clkbuf_leaf_59_integ_clk``
(566.6, 1186.9)        VDD   0.217          ``wire46897``, ``clkbuf_leaf_57_integ_clk``
=====================  ====  =============  =====================================

Each lies beside a rail stack in the integrator's channel, where the
flops and tree cells of a span send their current into its stacks, 75.6 um
apart. The two VSS rails at 1145.3 and 1168.0 um have no stack at 592 um,
because the grid stage left out the stacks of that channel end, so their
span there is 151 um. The sign-off's instance power along each span adds up
to less than the segment beside its stack carries, so part of that current
comes along the rail from further spans, and a cell moved within the ECO
could not be judged without the sign-off's IR. No stage of this run aims at
these segments.

What is next
------------

- Read the SDC after the extraction in every ECO session, so that the
  port references are those of sign-off, and let the skew stage delay the
  leaves of ``u_result.word_held``, as the trial above did by hand.
- Metal1 beside the rail stacks of the integrator's channel: keep the
  stacks of the channel-end zones on the rows that carry heavy tree
  buffers, or keep buf_16 tree cells apart along one rail span, in the
  tree stage.
- Share the RESET_B ties in synthesis or at scan insertion, so that
  placement sees the smaller netlist.
- Split tree buffers over the fanout limit in the tree stage itself.
