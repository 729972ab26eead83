Seventeenth pass: closing stages on sign-off's port budgets
============================================================

Run seventeenth-pass lays out the RTL of b61ec3b again, with the
sequencer's ``act_ready`` fix, in the same clone and build folder as run
sixteenth-pass. Every stage up to the ECO passes kept its files by its
stamps, and the hold stage and the tie and tree stage ran again to the same
bytes as run sixteenth-pass's. The closing stages changed in four steps,
each tried in that clone by an invocation of ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` that was stopped once the next fault showed:

=========  ========================================================  =========================================
Commit     Change                                                    Stopped at, and what it showed
=========  ========================================================  =========================================
ef69d55    the closing stages read the constraints after the         after the func hold pass: -0.130 ns,
           extraction, as sign-off does                              ``res_ready`` into ``word_held[51]``,
                                                                     whose leaf a scan path's hold kept bare
4532947    hold into SCD and SCE does not stop a skewed leaf         after the skew stage's route: -0.106 ns
                                                                     at ``word_held[16]``, +0.01 on the
                                                                     stage's own estimate
c70503e    the func hold pass runs the skew rounds again             the func hold pass left the leaf of
                                                                     ``word_held[16]`` alone at "+0.345"
9b8479c    the closing stages' timing queries sort by slack          the sign-off's slack check passed all
                                                                     its items and failed on the stale
                                                                     pending row
4141c2a    signoff/pending without the slack row                     ran to the end
=========  ========================================================  =========================================

77c0e86, which changes the own power check and signoff/pending alone, came
in during the first invocation. The last invocation, at 4141c2a, kept every
flow stage of the one before by its stamp and ran the whole sign-off and
the own checks. No stage's files or stamps were changed by hand.

Why
---

Run sixteenth-pass signed off at -0.131 ns from ``res_ready`` into
``u_result.word_held``, where the flow's own report read +0.014 ns. The
mode's SDC picks the register nearest the clock's mean arrival as the
reference of every port budget. The ECO sessions read the SDC before the
extraction, so they picked it on estimated clock wires, about 0.125 ns
earlier than sign-off's pick. A session that reads the SDC after the SPEF
with both corners loaded picks ``u_flow[0].u_table.bit_mismatch[6]`` on
run sixteenth-pass's final database and reads -0.1299 ns at the slow
corner and +0.0503 ns of fast hold, against sign-off's -0.1306 and +0.0503.

What each step found
--------------------

With the reference right, the skew stage saw the paths from ``res_ready``
but left their leaves without a delay cell. The leaf of ``word_held[51]``
drives that flop and one FIFO bit, and the flop's scan data pin had
0.047 ns of fast hold from ``u_integ.instance_number[87]``, under the
0.05 ns margin::

    0.83 ^ u_integ.instance_number[87]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.97 v u_result.word_held[51]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
    0.04   slack (MET)

The stage's hold repair buffers such a pin alone, and no func path passes
it, so the leaf's hold limit no longer reads SCD and SCE. The skew stage
then delayed 30 leaves in place of 24, and its estimate ended at
-0.025 ns. Its route took ``word_held[16]``, which had read +0.01 ns on the
estimate and so had no delay cell, to -0.106 ns.

The func hold pass therefore runs the skew rounds once more on its own
extraction (flow/skew.tcl holds them for both stages). In that trial it
kept the leaf of ``word_held[16]`` at +0.345 ns. The closing stages' query
for a worst path took the first path that ``find_timing_paths`` returned,
which comes group by group, and for that leaf the first was the recovery
check of ``u_result.read_pointer[2]``'s RESET_B::

    slack 0.3445261951023842 end u_result.read_pointer[2]$_DFFE_PN0P_/RESET_B
    slack -0.10601386735210358 end u_result.word_held[16]$_DFFE_PP_/D

The query now sorts by slack. The same query feeds the sizing's through-pin
checks, so the sizing of run sixteenth-pass may have judged some cells
on the wrong path group as well.

Flow figures
------------

Run seventeenth-pass's figures read the constraints after the extraction,
so each one counts the port budgets from the register that sign-off picks.
Run sixteenth-pass's read them before it.

=====================================  ===========================  ===========================
Figure                                 Run sixteenth-pass           Run seventeenth-pass
=====================================  ===========================  ===========================
Skew stage, extracted input            -0.252 ns (TNS -2.14)        -0.252 ns (TNS -4.18)
Leaves given a delay cell              14                           32 in the skew stage, 7 in
                                                                    the func hold pass
Skew stage, sizing on its estimate     -0.192, -0.065, -0.044 ns    -0.192, -0.066, -0.045 ns
Func hold pass, extracted input        -0.053 ns (TNS -0.10)        -0.043 ns (TNS -0.10)
Func hold pass, after skew and sizing  not run                      +0.021 ns on its estimate
Flow's final report                    +0.014 ns                    +0.020 ns, hold +0.187 /
                                                                    +0.050 ns
=====================================  ===========================  ===========================

Stage times at 14 threads: hold stage 270 s, tie and tree stage 513 s, skew
stage 1,310 s, func hold pass 1,094 s, shift hold pass 283 s, about 56 s
for each extraction. Every route ended with 0 router markers, 0 antenna
nets and 0 open nets.

Sign-off
--------

The last invocation's sign-off::

    PASS  electrical   19 of 19 items passed, 318 s
    PASS  slack        42 of 42 items passed, 329 s
    PASS  lvs          11 of 11 items passed, 673 s
    PASS  drc          3 of 3 items passed, 2278 s
    SIGNOFF PASS mvem: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.020 ns at the slow corner in func (+0.020 in the flow's own
report), and hold +0.050 ns at the fast corner in both modes. The paths
from ``res_ready`` meet their budget from ``u_flow[0].u_table.bit_mismatch[7]``,
the register that sign-off picks. Every functional check passes again:
bench, mutants (27 of 30, control 17 of 20, the same six survivors),
coverage (99.5% of lines, 98.7% of branches), the netlist simulation (24 of
24), equivalence, crossings, clocks (port skew 0.682 ns), power (189.9 mW)
and IR (1.05% at peak). DRC and LVS are clean.

The make's steps after the flow gave 8 passed and 3 failed. The IR
sources, the sign-off run, the assertions (12 of 12 runs), the four-state
run, the scan flush (8 chains, 0 bits wrong), the power check, the hand-off
and the views pass. Three fail:

- the clock tree: six registers of ``u_integ`` reach 3.014 ns against the
  3.0 ns limit, all on ``clkbuf_leaf_74_integ_clk``, which the skew stage
  put behind a dlygate4sd3_1. The next register arrives at 2.793 ns. The
  skew stage checks a leaf's setup, launch and hold, but not its insertion
  delay;
- the reset paths, -0.052 ns into ``u_flow[0]``'s BIST write enable
  through two hold delay cells, as in run sixteenth-pass; ``act_ready``,
  ``map_ready`` and ``res_valid`` meet their output delays (+1.926,
  +1.890 and +0.425 ns);
- utilisation, 55.12% (89,752 cells, 1,417,201 um2) against 52%.

Electromigration
----------------

The own power check judges the Metal1 rails on their own metal from this
run on (runs/rail_current.rst). On this run's files the solver's Metal1
pieces read 1.203 on 14 pieces, and the rail spans read 0.863 at most, on
the VSS rail at 994.14 um between the stacks at 518.4 and 669.6 um, where
the grid stage leaves out a channel end's stacks. Metal5 is at 0.902 and
every via layer within. Drop at 1.25 x peak is 15.68 mV (VDD) and
16.50 mV (VSS) along the rails, 1.31% and 1.38% of 1.2 V.

Against the targets
-------------------

=====================================  ==================  ===================  ====================
Figure                                 Run twelfth-pass    Run sixteenth-pass   Run seventeenth-pass
=====================================  ==================  ===================  ====================
Setup, sign-off                        -0.059 ns           -0.131 ns            +0.020 ns
Electrical                             passes              passes               passes
Metal1, solver's pieces                0.949               1.206                1.203
Metal1, rail spans                     not measured        0.857                0.863
Utilisation                            55.73%              55.09%               55.12%
Reset paths                            -0.491 ns           -0.052 ns            -0.052 ns
Clock insertion, registers             within              2.798 ns             3.014 ns (limit 3.0)
Sign-off verdict                       OPEN (slack)        OPEN (slack)         PASS
=====================================  ==================  ===================  ====================

What is next
------------

- Hold each delayed leaf's sinks to the 3.0 ns insertion limit in the skew
  rounds, and run the closing stages again. In a session on the final
  database and extraction, a dlygate4sd2_1 in place of the leaf's
  dlygate4sd3_1 brings its six registers to 2.697 ns and leaves the worst
  path into its sinks at +0.142 ns (+0.429 ns with the larger cell).
- Stacks at the channel ends of the integrator's channel, where the rail
  spans run to 151 um and hold the least margin.
- Share the RESET_B ties in synthesis or at scan insertion, so that
  placement sees the smaller netlist.
