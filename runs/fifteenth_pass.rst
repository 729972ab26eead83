Fifteenth pass: the actuator ready fix, laid out from synthesis
===============================================================

Run fifteenth-pass is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``
in a clean clone of b61ec3b, with the build in a folder of its own. That
commit changes the sequencer's ``act_ready`` term, so every stage ran from
synthesis. The clone was moved on to ace991e during the first ECO pass
and to 3e4e764 before the sign-off. Those commits change documents, the
reset path check and signoff/pending, and no input of a layout stage. The
ECO is that of bf9e9f6, which had not had a whole run before.

This is the block of record, because it holds the RTL fix. Its setup
(-0.251 ns) is worse than run twelfth-pass's (-0.059 ns), which laid out
the RTL before the fix.

The RTL change
--------------

With three actuator words waiting and nothing offered, ``act_ready``
alternated every cycle. Its next value added ``act_ready`` itself to the
FIFO count, so a cycle with ready high reserved a place for a word that
was never offered. The term now adds ``act_valid & act_ready``, the word
actually taken at the edge. The bench's new test ``act_room`` takes three
words at idle, checks ``act_ready`` on each of 24 cycles, takes the fourth
and runs a step on all four. On the RTL before the fix it failed::

    ERROR act_ready low 23 cycles after the third word, with room for one more (at 27420.0 ns)
    BENCH FAIL 12 errors

It passes on the new RTL, with the RTL's assertions on and in the sign-off
bench (run ``overrun,act_room``). Synthesis gives 66,301 logic cells,
buffers and ties aside, against 66,281 for f406681.

Flow figures
------------

=================================  ======================  ======================
Figure                             Run twelfth-pass        Run fifteenth-pass
=================================  ======================  ======================
Setup after placement repair       -0.131 ns (TNS -0.1)    -0.170 ns (TNS -1.6)
Setup after the tree               -0.186 ns (TNS -0.4)    -0.280 ns (TNS -1.2)
Setup at global route              -1.605 ns, chains kept  -0.769 ns (TNS -28.2)
Overflow, wire                     0, 8.75 m               0, 8.63 m
Routed, extracted                  -1.417 ns (TNS -29.9)   -1.893 ns (TNS -124.2)
First ECO, repaired estimate       +0.001 ns               -0.119 ns (TNS -0.43)
Second ECO, extracted              -0.317 ns (TNS -1.8)    -0.250 ns (TNS -1.5)
Second ECO, repaired estimate      -0.037 ns (TNS -0.04)   -0.091 ns (TNS -0.17)
Final setup, flow report           -0.059 ns (TNS -0.14)   -0.251 ns (TNS -1.55)
Final hold, slow / fast            +0.204 / +0.050 ns      +0.117 / +0.052 ns
=================================  ======================  ======================

Stage times at 14 threads: synthesis 85 s, global placement 325 s, the
tree 338 s, global route with its repairs 1,793 s, detailed route 3,330 s,
the first ECO pass 3,585 s, the second 989 s and the hold stage 490 s.
Every route ended with 0 markers, 0 antenna nets and 0 open nets.

The routed extraction before the ECO was the worst of any recent run. Its
worst paths were the 2.5 ns bound on the integrator's reset tree
(-1.89 ns), where three buf_1 fanout buffers in a row drive up to
0.23 pF each, and ``u_seq.map_write`` into
``issue_act`` (-1.62 ns) through a chain of the same kind. The first ECO
pass removed 253 chained rebuffer cells, and its repair cleared those
paths. Its estimate ended at -0.119 ns, where runs twelfth-pass to
fourteenth-pass ended just above zero.

The second pass could not close the map index's ratio multiplier, from the
state word register into ``u_mapidx.ratio_high[22]``. It read -0.250 ns on
the extraction and -0.091 ns on its own estimate, and its routes took the
path back to -0.251 ns. In the final path a buf_8 drives 0.35 pF and the
o21ai_1 after it takes 0.82 ns::

     3    0.35    0.16    0.17    3.01 v place33380/X (sg13g2_buf_8)
     1    0.02    0.40    0.82    3.84 ^ _143984_/Y (sg13g2_o21ai_1)
     ...
                                 -0.25   slack (VIOLATED)

Electrical
----------

The flow's final report lists two kinds of miss, both now in
signoff/pending. The second pass repaired five fanout violations that the
first pass had left (up to 11 loads), with buffers sized on placement
estimates. One of them, fanout49371, a buf_1, routed to
0.43 pF against 0.30 pF, and its loads see up to 2.82 ns of slew against
2.51 ns. No later stage repairs electrical on the extraction. Separately,
the tree builder gave the integrator's gated clock eight third-level
buffers of 16 loads each, which the tree stage's own report already showed
and which the tree stage does not split.

Reset paths
-----------

The reset path check now times the clear arcs into ``act_ready``,
``map_ready`` and ``res_valid`` as well as into the SRAM and clock gate
enables. On the final database and its extraction, with the tree's clocks
propagated:

==================  ==============  ==============
Target              Slow (ns)       Fast (ns)
==================  ==============  ==============
``act_ready``       +1.851          +3.295
``map_ready``       +1.810          +3.341
``res_valid``       +0.343          +2.256
104 enable pins     -0.049          +2.256 or more
==================  ==============  ==============

The ports meet it. The enables miss by 0.049 ns on one path, from
``u_mbist_reset.copy`` through ``u_mbist.element[0]`` and two hold delay
cells (0.75 and 0.68 ns) into ``u_flow[0]``'s BIST write enable. On
detailed placement the check read +0.335 ns, and with ``res_valid``'s
output delay raised to 6.0 ns in a copy of the constraints it failed at
-1.602 ns, as it must.

Own checks
----------

The own checks ran from a second clone of ace991e against this run's
build folder, beside the sign-off, and the make ran them again after the
sign-off with the same results. The clock tree check passed (clk
registers 1.898 to 2.674 ns, skew 0.776 ns, SRAM clock pins 2.209 to
2.625 ns, ring_clk 1.609 to 1.806 ns), and so did the scan flush (8
chains, 0 bits wrong) and the four-state run. Utilisation failed at 55.83%
(94,307 cells of 1,445,609 um2 and the SRAMs' 780,223 um2) against 52%.

A mistake in that second clone started the synthesis stage of this run's
build folder, because ``make handoff`` there saw the clone's own paths in
the stage's inputs. It was stopped within seconds. It had overwritten the
synthesis log and cleaned the flow's synthesis work folder, and it had
removed the synthesis stamp, but not the synthesised netlist or database.
The stamp was written again from the stage's digest in the run's clone,
after the digests of every other stage there had been checked against
their stamps (21 of 21 equal), so that no later step of the make would
rebuild the block.

Sign-off
--------

::

    OPEN  electrical   5 of 19 items passed, 276 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout49371/X 432.5 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_3_0_0_integ_clk/X 16 (at most 8)
    OPEN  slack        41 of 42 items passed, 282 s
            fail setup/func/slow_1p08V_125C: -0.2512 ns (at least 0), u_seq.state_word[43]$_DFFE_PP_/Q to u_mapidx.ratio_high[22]$_DFF_P_/D; 31 of 20587 endpoints miss, by 3.074 ns in all
    PASS  drc          3 of 3 items passed, 3447 s
    SIGNOFF OPEN mvem (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: bench (the new run ``overrun,act_room``
included), mutants (27 of 30, control 17 of 20, the same six survivors as
run twelfth-pass), coverage (99.5% of lines, 98.7% of branches), the
netlist simulation (24 of 24), equivalence, routing, antenna, clocks,
power (189.4 mW), IR (1.04% at peak), DRC and LVS. Hold at the fast corner
is +0.052 ns. The slack row still held run twelfth-pass's figures when the
sign-off read it. The electrical row was added from the finish stage's
report before the sign-off started.

The make's own checks after the sign-off gave 8 passed and 3 failed:
assertions (12 of 12 runs), four-state run, scan flush, clock tree, power
sources and views pass. The reset path check fails at -0.049 ns as above,
utilisation at 55.83%, and the final power check on Metal1::

    Metal1     1 mA/um     0.6     797217  0.705            0.310                       1.176        14    VSS (380.1, 1152.9)
    FAIL Metal1: 14 segments over 60% of the limit, worst 1.18

The worst Metal1 segments carry 0.248 mA on the VSS rail beside
``clkbuf_3_1_0_integ_clk``, a buf_16 of the integrator's tree with 16
loads, and the next ones lie beside other buf_16 and buf_8 tree cells
(``clkbuf_7_37__f_clk_regs``, ``clkbuf_leaf_72_integ_clk``). Run
twelfth-pass had Metal1 at 0.949. Drop at 1.25 x peak is 1.30% (VDD) and
1.27% (VSS), within 2%.

What is next
------------

- Split every tree buffer over the fanout limit in the tree stage, which
  also takes the heaviest clock drivers off single rail segments.
- Repair slew and capacitance once more on the extraction after the
  second ECO pass's routes, and give fanout buffers that the ECO adds the
  drive that their routed wire needs.
- The ratio multiplier of the map index, and hold delay cells on the BIST
  enable paths from the reset copies, as in earlier runs.
