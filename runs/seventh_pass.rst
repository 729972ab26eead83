Seventh pass: the whole flow and sign-off from one commit
===========================================================

Run seventh-pass is the first run to go from a clean checkout through
every stage, the ECO included, and the whole sign-off at one commit
(81e0d72, RTL of f6ffef2 with the configuration copies). It ran as
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` with the build outside
the checkout. The machine of runs sixth-pass and sixth-eco had been
replaced, so nothing of theirs was reused.

Its placement, tree and global route repeat run seventh-probe's figures
exactly (4 threads there, 12 here), so the flow gives the same result at
any thread count up to global route.

Stage times
-----------

=====================  =========
Stage                  Seconds
=====================  =========
Synthesis              91
Floorplan to grid      26
Global placement       320
Detailed placement     55
Placement repair       643
Clock tree             630
Shift hold             114
Global route           1,467
Detailed route         3,431
ECO extraction         91
ECO shift hold         147
=====================  =========

Placement to detailed route
---------------------------

=================================  ==================================
Figure                             Run seventh-pass
=================================  ==================================
Setup after placement repair       -0.676 ns (TNS -21.1 ns)
Setup after the tree               -0.895 ns (TNS -9.8 ns)
Hold after the tree, slow / fast   +0.183 / +0.050 ns
Clock latency, slow                clk 1.56 to 2.46 ns (skew 0.90),
                                   ring_clk 1.01 to 1.29 ns
Global route overflow              0, wire 9.16 m
Setup at global route, repaired    -1.482 ns (TNS -385.6 ns)
Hold at global route, slow / fast  +0.166 / 0.000 ns
Detailed route                     0 markers, 0 antenna nets (one
                                   round of 145), 0 unrouted, 0 open
Setup routed, extracted            -1.806 ns (TNS -219.0 ns)
=================================  ==================================

The electrical repair at global route found 1,162 slew and 59 capacitance
violations (902 buffers). The timing repair there started at -1.962 ns
(1,434 endpoints) and stopped at -1.320 ns after about 1,200 moves, with
solve stage 0's shared multiplier (``first_y[7]`` to
``first_product[30]``) worst. After hold repair and the incremental
routes, the integrator's reciprocal product led::

    u_integ.reciprocal_x_low[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.34 pF  slew 2.16  1.66 ns
    _154800_/Y (sg13g2_inv_1)                                           slew 0.69  1.43 ns

The flop drives 0.34 pF against its 0.30 pF limit, so one operand bit of
a 16 x 8 multiply costs 3 ns. Of the 1,332 failing endpoints at global
route, 484 are result FIFO entries reached from ``res_ready``
(-0.429 ns), 284 are in the integrators, 151 in the interpolator, 131 in
the solve stages and 84 in the map index.

ECO and final database
----------------------

The ECO extracted in 91 s and repaired shift hold in 147 s (676 nets,
fast hold -0.108 to +0.050 ns in shift). In func it sized 815 cells, then
rebuffered (556 buffers) and repaired hold (2 buffers), and routed 4,043
nets in 1,362 s with 0 markers, 0 antenna nets and 0 open nets.

=================================  ===============  ===============  ===============
Figure                             Routed           ECO estimate     Final
=================================  ===============  ===============  ===============
Setup, slow                        -1.806 ns        -1.384 ns        -1.866 ns
                                   (TNS -219.0)     (TNS -84.6)      (TNS -133.1)
Hold, slow / fast                  +0.057 / +0.046  +0.057 / +0.050  +0.051 / +0.045
=================================  ===============  ===============  ===============

The final figure is worse than the ECO's estimate because of the
rebuffering. The final worst path, from the integrator's flow product to
the engine operand (``u_integ.flow_high[0]`` to ``engine_x_low[3]``),
runs through 26 ``buf_1`` cells in a row, each with one load of about
0.01 pF, which the ECO's buffer pass inserted (``rebuffer54324`` to
``rebuffer54369``)::

     1    0.02    0.12    0.24    5.37 ^ rebuffer54369/X (sg13g2_buf_1)
     ...
     1    0.01    0.05    0.11    9.48 ^ rebuffer54324/X (sg13g2_buf_1)

The chain delays the signal by about 4.1 ns. The clock tree stage already
removes such chains after its own repair, but the global route stage and
the ECO do not.

Sign-off
--------

The finish, views and GDS stages took 159, 257 and 25 s. The whole
sign-off took about an hour, most of it DRC (3,585 s)::

    PASS  drc          3 of 3 items passed, 3585 s
    PASS  lvs          11 of 11 items passed, 1036 s
    OPEN  electrical   11 of 19 items passed, 250 s
    OPEN  slack        40 of 42 items passed, 252 s
    FAIL  clocks       16 of 17 items passed, 467 s
            fail pending/*: nothing fails under the pending row mvem:clocks: remove the row
    SIGNOFF FAIL mvem (not signed off): 25 passed; failed: clocks; open: slack, electrical

Every other check passed: design, bench, size, placement, structure,
antenna, grid, crossings, coverage (99.5% of lines, 98.7% of branches),
equivalence, macros, mutants (27 of 30, 17 of 20, the six survivors the
README lists), parasitics, corners, netlist simulation (24 of 24),
constrained, exceptions, sdc, power, routing, IR, rtl and goals. The
clocks check failed only on run sixth-pass's pending row, since its clock
slew now passes, and the row is removed. The open items:

- setup -1.866 ns in func at the slow corner (280 endpoints, TNS
  -129.1 ns), the path through the ECO's rebuffer chain above;
- the 2.5 ns reset bound, -0.281 ns from ``u_seq_reset.copy`` to
  ``u_seq.status_capped[15]`` (47 endpoints), whose tree starts at an
  ``o21ai_1`` with 0.52 ns of slew;
- slew on 23 pins, the worst the scan enable's leaves (``_215561_/S``
  3.078 ns and the clock gates' SCE 3.066 ns against 2.507 ns), and
  capacitance on 19, the worst placement buffers (``place32673/X``
  396.2 fF against 300 fF).

Hold is met at every corner in both modes (+0.045 ns at the fast corner).
The figures went to runs/signoff.csv with ``--record``: 198.8 mW at peak,
1,461,797 um2 of cells, 7.23 m of wire, 42,124 timed endpoints.

The project's own checks, run by ``make signoff`` after the sign-off:

=====================  =======  ==============================================
Check                  Result   Figure
=====================  =======  ==============================================
check-sources          pass     the ten taps match the IR sources
check-assertions       pass     12 runs with assertions live
check-xprop            pass     no control output unknown after reset
check-scan             pass     eight chains shift with no bit wrong
check-clock-tree       fail     clk insertion up to 3.201 ns on 88 of 9,368
                                register sinks, skew 1.001 ns; SRAM clock
                                pins 2.492 to 2.969 ns; ring_clk 2.310 ns
check-reset-paths      fail     -0.645 ns from ``u_mbist_reset.copy`` to
                                ``u_state1.sram/A_BIST_MEN``, through a
                                ``buf_1`` driving 0.30 pF
check-utilisation      fail     56.24% over the L against 52%
check-power-final      fail     Metal1 1.191 (29 segments), Metal5 1.228 (3)
handoff                pass     every view written to build/handoff
check-views            pass     abstract, timing at three corners, SPEF,
                                both SDC files and the GDS read back
=====================  =======  ==============================================

The insertion delay grew from 2.46 ns after the tree (placement estimate)
to 2.62 ns at global route and 3.20 ns on the final extraction. Of the 88
late sinks, 60 are the interpolator's registers on its gated clock, 19 the
exponent table wrapper's and 9 the surge table wrapper's.

Grid current and drop at 1.25 times peak, from the sign-off's IR files:

==========  ===========  ====  ==============================================
Item        Worst ratio  Over  Place
==========  ===========  ====  ==============================================
Metal1      1.191        29    VSS (158.8, 1152.9), beside the west feeder
                               at the middle tap
Via1-Via3   0.095        0
Via4        0.384        0
Metal5      1.228        3     VSS (35.3, 1945.9), the north-west tap
TopVia1     0.151        0
TopMetal1   0.364        0
Trunks      0.107        0
==========  ===========  ====  ==============================================

Drop is 1.44% on VDD and 1.48% on VSS. The north-west taps carry 48.3 and 48.1 mA at peak, 29% of each rail's
165.7 mA, and the lowest west taps 19.6 and 21.0 mA.

ECO replays on the shift database
---------------------------------

The ECO's func stage was replayed from run seventh-pass's shift database
and extracted SPEF in scratch folders (3 and 4 threads), each followed by
the final stage and the sign-off's slack, electrical and clocks checks.

============================  ===============  ===============  ===============  ===============
Figure                        Run (rebuffer)   Electrical       Electrical, no   Electrical,
                                               repair added     rebuffering      chains removed
============================  ===============  ===============  ===============  ===============
Repaired estimate             -1.384 ns        -1.384 ns        -1.447 ns        stopped
Final setup, slow             -1.866 ns        -2.089 ns        -1.625 ns
                              (TNS -133.1)     (TNS -141.9)     (TNS -101.4)
Reset bound (sign-off)        -0.281 ns        -0.331 ns        -0.578 ns
Final hold, fast              +0.045 ns        +0.047 ns        +0.047 ns
Slew, capacitance (sign-off)  23, 19 pins      16, 15 pins      14, 14 pins
Final report, electrical      71 lines         34 lines         32 lines
Router markers, open nets     0, 0             0, 0             0, 0
============================  ===============  ===============  ===============  ===============

The electrical repair on the extracted wires found 20 slew, 25 fanout and
55 capacitance violations before setup repair and fixed 100 nets. What it
leaves are the scan enable's leaves, which the case analysis on
``scan_en`` hides from repair, a few SRAM inputs within 0.06 ns of their
limit, and SRAM outputs up to 80 fF against 64 fF, since the repair does
not buffer a macro's output. Without the rebuffering pass the worst path
is solve stage 0's shared multiplier again, and the final setup is
0.24 ns better, but the reset bound is 0.30 ns worse, because the pass had
also buffered the sequencer's reset tree. The flow now takes the
electrical repair and drops the rebuffering (e52a9a6).

A third replay kept the rebuffering and then removed every rebuffer cell
driven by another (283 of them) before sizing again, as the clock tree
stage does. ``remove_buffers`` stopped on the ECO's incremental global
route::

    [ERROR GRT-0013] Net net53485 is not present in FastRouteCore structures when trying to merge with net net53476

and it stopped the same way with the incremental route ended and started
again before the removal, since the routed block's nets never entered the
router's structures in this session. That replay has no result, and the
reset bound is left to a fix in the reset tree itself.

A fourth replay ran both ECO stages from run seventh-pass's routed
database and SPEF, with commit 7f493bb's scripts and one change to the
shift stage: it repairs slew and load with the case constants on
``scan_en`` and ``test_mode`` lifted, before its hold repair (4 threads,
shift 160 s, func 2,295 s). That repair found 23 slew, 28 fanout and 55
capacitance violations and inserted 50 buffers. After the final stage the
sign-off's slack, electrical and clocks checks gave::

    setup/func/slow     -1.630 ns (TNS -97.5), u_solve[0].u_stage.first_y[7] to first_product[31]
    recovery/func/slow  -0.524 ns, u_seq_reset.copy to u_seq.status_capped[15] (62 endpoints)
    slew                5 pins, worst u_state1.sram/A_DIN[43] 0.650 ns against 0.595 ns
    capacitance         16 pins, worst fanout53939/X 329.7 fF, u_state0.sram/A_DOUT[60] 81.8 fF
    hold, fast          +0.043 ns; clocks pass

The scan enable's and the clock gates' SCE leaves are gone from the slew
list, which now holds only SRAM data inputs within 0.06 ns of their limit.
The capacitance list is two pins longer than in the replay without
rebuffering. Both lists still fail at sign-off.

Placement density 0.75
----------------------

From run seventh-pass's grid database, global placement at a target
density of 0.75 in place of 0.60 (3 threads, scratch) gave shorter wires
and a better worst slack, but a worse TNS after the tree and 36 overflow
at global route, which stops the stage:

=================================  ======================  ======================
Figure                             Density 0.60 (run)      Density 0.75
=================================  ======================  ======================
Placed HPWL after repair           5.54 m                  5.17 m
Setup after placement repair       -0.676 ns (TNS -21.1)   -0.426 ns (TNS -8.8)
Setup after the tree               -0.895 ns (TNS -9.8)    -0.593 ns (TNS -21.3)
Global route overflow              0 (9.16 m)              36 (9.14 m), 31 on Metal5
=================================  ======================  ======================

The overflow lies at x 698 to 713 um, y 400 to 530 um, in the channel
beside the south arm's first SRAM column, where the integrators' and the
interpolator's wires cross. The global-route wire length hardly changed,
so the routes' detours round the SRAM rows, not the placement's spread,
set most of the length. The density stays at 0.60.

Run eighth-probe: the carry-save product and the FIFO change
------------------------------------------------------------

Commit 97317dc (the solve stages' carry-save product and the result FIFO
change) ran from a clean clone at 3 threads to global route:

=================================  ======================  ======================
Figure                             Run seventh-pass        Run eighth-probe
=================================  ======================  ======================
Setup after placement repair       -0.676 ns (TNS -21.1)   +0.008 ns (TNS 0)
Setup after the tree               -0.895 ns (TNS -9.8)    -0.089 ns (TNS -0.2)
Hold after the tree, slow / fast   +0.183 / +0.050 ns      +0.210 / +0.050 ns
Clock latency after the tree       1.56 to 2.46 ns         1.67 to 2.25 ns
Global route overflow              0 (9.16 m)              27 (9.41 m), 22 on Metal5
=================================  ======================  ======================

The worst paths after the tree are the interpolator's lane steps from
``u_interp.turbine_stage[6]``. Global routing stopped with GRT-0116. The
overflow lies in two columns of gcells, at x 698 to 706 um and at
x 1,570 to 1,606 um, y 380 to 580 um, beside the south arm's SRAM columns
as in the density probe. So the block now sits at the edge of routability
on Metal5 in those channels, and a placement that moves by a little tips
it over. The cause in those gcells has not been traced yet. One candidate
is that the Metal5 straps of the SRAM grid (4 um pairs at 15 um) and of
the core grid (2.2 um pairs at 15.12 um) do not line up where they meet
at a macro's edge, so that both patterns take tracks there. That is the
next item to check, with the grid's hot spots at the west taps.

To see the timing that the congested routes give, the stage was run again
with ``-allow_congestion`` (4 threads, scratch). Its electrical repair had
not finished its first pass over the 92,287 nets after an hour, where run
seventh-pass's took minutes, and the run was stopped. So this probe has no
timing at global route.
