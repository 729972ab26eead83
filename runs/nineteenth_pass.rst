Nineteenth pass: the antenna diodes laid out from a clean checkout
==================================================================

Run nineteenth-pass laid the block out from a clean clone of 0cef796 in one
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``, in an empty build
folder, with no stage's files or stamps changed by hand. It is the first
whole run of the flow that puts an antenna diode beside every SRAM input
and every gate that an SRAM output drives before global routing, and beside
every gate within 20% of a limit after detailed routing. The run took
4 h 17 min from synthesis to the last own check.

0cef796 also changed two things against run eighteenth-pass's flow:

- The skew stage (``flow/skew.tcl``) takes a delay cell only while every
  sink of its buffer stays within INSERTION_DELAY_LIMIT less
  CLOSE_SKEW_INSERTION_MARGIN (0.25 ns) on the stage's own timing.
- The own power check solves the grid again on the metal's own resistance
  (``scripts/grid_solve.py``) and judges every layer and via on that solve
  as well as on the sign-off's IR files. ``make signoff`` also runs its
  damaged copies (``check-power-final-fault``).

Result
------

The sign-off command fails the block, and three own checks fail::

    FAIL  slack        39 of 42 items passed
            fail recovery/func/slow_1p08V_125C: -0.23669 ns, u_seq_reset.copy to u_seq.status_overruns[7]/RESET_B; 8 of 500 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.52729 ns, u_mapidx.ratio_high[1]/Q to u_mapidx.cmap_fy[1]/D; 15 of 20587 endpoints miss
            fail removal/func/fast_1p32V_m40C: -0.035285 ns, u_mapidx_reset.copy to u_mapidx.valid[3]/RESET_B; 1 of 500 endpoints miss
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.63586 ns (at most 0.5), u_result.word_held[51]/CLK at 2.891, mean 2.256
    SIGNOFF FAIL mvem (not signed off): 26 passed; failed: slack, clocks
    signoff: 9 passed, 4 failed

=====================  ======  ===========================================================
Own check              Result  Figure
=====================  ======  ===========================================================
check-antenna          pass    no marker in the deck's 31 rules (run seventeenth-pass's
                               GDS: 10 nets over, up to 238)
check-power-final      pass    every layer and via within 60% of the LEF's limit on both
                               solves; own solve Metal1 0.818, drop 1.92% at 1.25 x peak
power fault cases      pass    12 of 12 damaged copies fail, the hot cell on Metal1 in the
                               own solve and the unfed rail as loads that reach no tap
check-clock-tree       fail    31 registers over 3.0 ns, up to 3.477 ns
check-reset-paths      fail    -0.324 ns into ``u_integ_gate``'s clock gating check
check-utilisation      fail    55.98% over the L (94,460 cells, 1,451,667 um2)
other own checks       pass    sources, x-propagation, scan, assertions, views, hand-off
=====================  ======  ===========================================================

The power fault cases are ``check-power-final-fault``. Sign-off's antenna, electrical, routing, DRC, LVS, IR, power, gatesim and
every functional check pass.

The flow's figures, stage by stage (slow setup at the stage's output, on
the stage's own estimate unless marked extracted):

===========================  ===============================  =================
Stage                        Setup, slow                      Hold, fast
===========================  ===============================  =================
Global route (1,116 s)       -0.913 ns (TNS -56.5)            -0.282 ns
Detailed route (2,856 s)     not timed; 305 diodes added      0 markers, 0 opens
First ECO pass               -1.659 extracted, -0.256 after   +0.043 ns
Second ECO pass              -0.494 extracted, -0.329 after   +0.050 ns
Tie and tree stage           -0.911 extracted in, -1.127 out  +0.051 ns
Skew stage (1,800 s)         -0.612 ns (TNS -5.98)            +0.050 ns
Func hold pass               -0.722 extracted in              +0.050 ns
Final report                 -0.527 ns (TNS -5.49)            -0.035 ns
===========================  ===============================  =================

The final report also lists two fanout misses (``u_interp.value[0][29]``
at 16 and ``u_interp.lane[1].rise_high[16]`` at 12), which the sign-off's
electrical check, reading the same database, passes.

Why setup and insertion miss
----------------------------

The sign-off's worst setup path launches at ``u_mapidx.ratio_high[1]``,
whose clock passes ``clkbuf_5_20__f_mapidx_clk_skew``, a dlygate4sd3_1 of
0.68 ns that the skew stage put in front of ``clkbuf_5_20__f_mapidx_clk``.
That buffer drives flops and further tree buffers. The skew stage's list
of a buffer's sinks held only the flops on the buffer's own net, so its
launch check and its insertion guard never saw the registers below the
other tree buffers. The final netlist holds 67 such cells, among them in
front of ``clkbuf_5_*__f_mapidx_clk``, ``clkbuf_7_11__f_clk_regs`` and
``clkbuf_far_*``. The 31 registers over 3.0 ns sit in ``u_seq`` and
``u_mapidx`` below such buffers.

0be779e makes the list walk every buffer, inverter, delay cell and clock
gate down to each register and SRAM. A trial of the skew stage alone on
this run's tie and tree database (subtree-skew-trial, 4 threads) ended at
-0.221 ns (TNS -1.10) on its own estimate, against -0.612 ns (TNS -5.98) in
the run, and stopped five delay cells by the guard on buffers that lead to
further leaves (``clkbuf_7_11__f_clk_regs`` among them). It has not been
laid out or signed off.

The insertion margin comes from a trial of the guard at 0.05 ns on run
eighteenth-pass's rebuild of run seventeenth-pass (skew-guard-trial): the
stage estimated 2.857 ns for the six ``u_integ`` registers behind
``clkbuf_leaf_74_integ_clk`` with its dlygate4sd3_1, where the own check
read 3.014 ns on the final extraction, so 0cef796 sets 0.25 ns.

The diodes cost setup before the skew stage too. Run eighteenth-pass's
flow without them entered the tie and tree stage at about -0.25 ns; with
them the extracted input read -0.911 ns. The worst path there runs from
``u_seq.map_write_data[12]`` to ``u_state1``'s data pin through a buf_1
hold buffer that drives 0.27 pF over 330 um (1.69 ns of slew) and a
string of placement buffers. Three trials of the diode stage on this run's
shift hold database, each taken to global routing at 4 threads, show where
the cost lies:

=====================  =============================  =========================================
Trial                  Repair's final estimate        Notes
=====================  =============================  =========================================
This run (14 threads)  -0.865 ns (TNS -40.0)          95 fanout misses; 1,010 diodes more than
                                                      30 um from their pin
Gate diodes only       -0.514 ns (TNS -29.2)          1 fanout miss; 8 diodes beyond 30 um;
                                                      -0.577 ns after the route
SRAM diodes only       -0.777 ns (TNS -31.6)          95 fanout misses; 813 diodes beyond 30 um;
                                                      stopped on congestion (GRT-0116)
SRAM diodes fixed      -0.777 ns (TNS -31.6)          47 diodes beyond 30 um; stopped on 1,320
beside their pins                                     padding misses between abutting diodes
=====================  =============================  =========================================

The SRAM input diodes are the costly group: the rows below the SRAM pins
are full, so legalising pushes about a third of them more than 30 um away,
and each counts as a load against the fanout limit of 8 on nets that fan
out to several SRAMs. Fixing them on free sites beside their pins before
legalising the other cells brings them close; the trial's diodes need a
site of padding between them. None of the thread counts match, so these
figures compare groups, not runs.

The run diodes-continued (the same flow without the skew guard, at
e5cf33d, in run eighteenth-pass's clone) ended at -0.413 ns at sign-off,
with 36 registers over 3.0 ns (up to 3.712 ns), reset paths at -0.302 ns,
55.99% utilisation and the strict antenna check passing.

Grid electromigration and drop
------------------------------

The own solve on this run's files gives every layer and via within 60% of
the LEF's DC limit at 1.25 x peak: Metal1 0.818 (VDD) and 0.782 (VSS),
Via1 to Via4 0.091, Metal5 0.614 and 0.627, TopVia1 0.128, TopMetal1
0.399. On the solver's files Metal5 reads 0.909 and every other layer but
Metal1 is within; the solver's Metal1 pieces read 1.083 on 20 pieces,
which the check reports and does not judge (runs/rail_current.rst). The
own solve's drop is 23.00 mV on VDD and 22.88 mV on VSS at 1.25 x peak
(1.92% and 1.91% of 1.2 V), against the solver's 15.83 and 15.34 mV, since
the rails keep their own resistance. The power is 191.4 mW at the typical
corner, with the SRAMs' 20.7 mW from their typical-only model, so the
figures are estimates in that share. The tables are in the
electromigration and static drop report.

What was not run
----------------

- A layout with 0be779e's skew stage, and its sign-off.
- A layout with the SRAM input diodes fixed beside their pins.
- The reset path miss (-0.324 ns, into ``u_integ_gate``'s gating check)
  and the utilisation (55.98%, against 55.73% in run twelfth-pass) were not
  worked on.
