Ninth pass: the release run of 1.0
==================================

Run ninth-pass is the release run. It carries the state channel fix of
runs/state_channel.rst, the removal of rebuffer chains at global route and
the ECO's way round the router's heap underflow (runs/eighth_pass.rst, run
eighth-rerun). It ran as ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``
in a clean clone with the build inside it. The clone was made at d0593d8.
Before the clock tree stage it was advanced to 3be04e3 and the make started
again, and during detailed routing it was advanced to d097f38, so each stage
ran with the files that d097f38 gives it. The stages before the tree were
kept by their input hashes on the restart, and the sign-off step's own make
kept every stage of the flow, so all of them match d097f38. Its placement
repair and tree repeat run state-channel's figures exactly (4 threads
there, 12 here).

Stage times
-----------

=====================  =========
Stage                  Seconds
=====================  =========
Synthesis              76
Floorplan to grid      34
Global placement       762
Detailed placement     58
Placement repair       214
Clock tree             267
Shift hold             109
Global route           1,748
Detailed route         2,766
ECO extraction         71
ECO shift stage        146
ECO                    1,577
Finish, views, GDS     119, 237, 24
=====================  =========

Global placement ran beside run eighth-rerun's detailed routing.

Flow figures
------------

Setup and hold are the flow's own reports at the slow corner in ``func``
(hold also at the fast corner), on placement or global-route estimates up
to global route and on extracted wires after it.

=================================  ======================  ======================
Figure                             Run eighth-pass         Run ninth-pass
=================================  ======================  ======================
Setup after placement repair       -0.378 ns (TNS -4.6)    -0.131 ns (TNS -0.1)
Setup after the tree               -0.530 ns (TNS -1.3)    -0.209 ns (TNS -0.5)
Hold after the tree, slow / fast   +0.197 / +0.050 ns      +0.068 / +0.051 ns
Global route overflow              0, wire 8.74 m          0, wire 8.76 m
Rebuffer cells removed from chains none                    209
Setup at global route, repaired    -1.471 ns (TNS -52.2)   -0.649 ns (TNS -13.1)
Hold at global route, slow / fast  +0.123 / -0.011 ns      +0.177 / +0.019 ns
Detailed route                     0 markers, 3,349 s      0 markers, 2,766 s
Setup routed, extracted            -2.403 ns (TNS -70.0)   -1.326 ns (TNS -75.1)
ECO repaired estimate              -1.429 ns (TNS -47.7)   -0.364 ns (TNS -3.8)
Final setup, flow report           not reached             -0.451 ns (TNS -5.6)
Final hold, slow / fast            not reached             +0.168 / +0.041 ns
Clock latency, final, slow         not reached             clk 2.18 to 3.34 ns
=================================  ======================  ======================

Before the ECO the worst paths were ``res_ready`` into the result stage's
held word and the ring's core reset copy into the hold rank's clears. The
ECO's shift stage repaired shift hold (-0.117 / -0.141 ns slow / fast to
+0.173 / +0.050 ns), and its electrical repair with the scan enable and
test mode constants lifted put 56 buffers on 81 nets. Its func stage
found 7 slew and 36 capacitance violations (5 buffers), sized 125 cells and
swapped pins on 78 for setup, added 5 hold buffers, changed 408 nets and
routed 2,087. The incremental global route did not abort. The route's
antenna repair inserted 42 diodes over two passes, and the stage ended with
0 markers, 0 antenna nets and 0 open nets in 1,577 s.

The final worst path runs from ``u_seq.state_word[57]`` to
``u_mapidx.speed_high[22]`` (-0.45 ns), and T3's BIST compare registers
(``u_tmap3.bit_mismatch``, -0.33 ns) come next. Those
registers are not fixed at their macro's pins, since only the state banks
are listed.

Sign-off
--------

The whole sign-off (``signoff run signoff/mvem.toml --record``) ran in the
clone as the make's next step, and the release run of the command
(``--release``, its own output folder, 4 cores) and the own checks ran
beside it on the same final database::

    PASS  lvs          11 of 11 items passed, 1343 s
    FAIL  drc          3 of 5 items passed, 3466 s
            fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (724.03, 1057.98) in mvem
            fail rule/M4.e: 1 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than 0.195 µm ...' at (724.03, 1057.98) in mvem
    FAIL  routing      5 of 6 items passed, 1044 s
            fail rules/Metal_Spacing/Metal4: 3 in build/signoff-full/routing/violations.txt: net46485 and net48952 at 724.030 1057.560 um, ...
    OPEN  electrical   9 of 19 items passed, 518 s
    OPEN  slack        41 of 42 items passed, 520 s
    SIGNOFF FAIL mvem (not signed off): 24 passed; failed: routing, drc; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, bench, size, placement, structure,
antenna, coverage (99.5% of lines, 98.7% of branches), crossings,
equivalence, grid, mutants (27 of 30, 17 of 20, the six survivors the
README lists), macros, parasitics, corners, netlist simulation (24 of 24),
power (194.4 mW at peak), constrained, clocks, exceptions, sdc, IR, rtl and
goals. The lock check has nothing to compare in a clone outside the
project's folder. The figures went to runs/signoff.csv with ``--record``.
The slack and electrical checks were open only under the pending rows of
run seventh-pass, and the routing and DRC items had no row.

Setup misses by 0.451 ns on 67 endpoints (TNS -5.886 ns), the flow's own
final figure to the picosecond, since the flow and the sign-off extract with
the same RC. Hold, recovery and the 2.5 ns reset bound, which run
seventh-pass missed by 0.281 ns, are met. The electrical misses are S0's
data inputs (0.728 ns of slew against 0.595 ns on ``A_DIN[46]``), now fed
from below S0 to pins that face the channel, and SRAM data outputs that
drive up to 75.9 fF against the macros' 64 fF. The routing check finds 3
Metal4 spacing items between the clock trunk ``net46485``, which has double
width and spacing, and ``net48952``, the net of a fanout buffer that the
ECO's shift stage added. The ECO routes with the trunk's wires FIXED, and
the router reported no marker there.
DRC reports M4.b and M4.e at the same place (724.03, 1057.98 um), so the
gap breaks the kit's own spacing, not only the trunk's wider rule. Run
seventh-pass's GDS was clean.

In the final DEF, ``net48952`` jogs on Metal4 to x 723.84 um between y
1,057.56 and 1,058.40 um. Its 0.2 um wire then ends 0.18 um from the edge of
the trunk's 0.4 um wire at x 724.32 um. Had the trunk been at the default
width, the gap would be 0.28 um, so the router probably took the fixed
trunk at its default width. That has not been checked in the router.

On a copy of the run's ECO database we removed ``net48952``'s wire, routed
the block globally again and ran the detailed router with the trunk's wires
ROUTED instead of FIXED (scratch script, 4 threads, about 15 minutes). The
net then runs at x 723.36 um past that place, 0.66 um from the trunk's
edge, and the router ended with 0 violations. Neither DRC nor the routing
check was run on that copy.

The release run of the command ran twice on the final database. The first,
beside the whole run, also failed its record check, because runs/signoff.csv
still held run seventh-pass's figures when it read them. The second
(``signoff run signoff/mvem.toml --release``, after ``--record`` had written
the file) gives::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL mvem (not signed off): 25 passed; failed: routing, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The make ended with ``signoff: 6 passed, 5 failed``. The IR sources,
assertions, four-state run, scan flush, hand-off views and their read-back
passed, and the sign-off run, clock tree, reset paths, utilisation and grid
checks failed. The own checks, which also ran beside the sign-off with the
same results:

=======================  ======  ==============================================
Check                    Result  Figure
=======================  ======  ==============================================
Assertions               pass    every bench run with the RTL's assertions
Four-state run           pass
Scan flush               pass    8 chains (1,344 or 1,345 flops, and 148)
Clock tree               fail    clk 3.336 ns on 391 of 9,414 register sinks,
                                 skew 0.930 ns; SRAM pins up to 3.094 ns
Reset paths              fail    -0.112 ns over 104 pins, into u_state1's
                                 BIST enable
Utilisation              fail    55.74% over the L (52%)
IR and EM                fail    drop 1.27% / 1.32%; Metal5 1.243 on 3
                                 segments at the north-west tap; Metal1 0.863
Views                    pass    abstract, timing, parasitics, constraints,
                                 layout
=======================  ======  ==============================================

Against run seventh-pass the clock tree check got worse (3.201 ns on 88
sinks there) and the reset paths better (-0.645 ns there), and Metal1 came
within its limit (1.191 there) while the Metal5 segments at the north-west
tap stayed over.

What follows
------------

- Fix the registers of every SRAM's data outputs at their pins, as for the
  state banks. The map banks' BIST compare registers are next after the
  worst path.
- Make the ECO's router see the trunk's real width, for example with a
  routing blockage over the trunk's wires while they are fixed, and move
  the fanout buffer's net off the trunk by a scripted ECO on the routed
  database.
- Clock insertion, the Metal5 straps at the north-west tap, the reset path
  into the BIST enables and utilisation stay as in signoff/pending.
