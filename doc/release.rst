Release 1.0
===========

Release 1.0 of the ``mvem`` block is tagged ``v1.0``. Its design files are
those of commit d097f38, and the commits after it change only documents,
run records, the open items and the figures file. The views, the pin order
and the grid report come from run ninth-pass, which ran ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clone of d097f38 (runs/ninth_pass.rst
says how the clone reached that commit).

The block is **not signed off**. The whole sign-off of run ninth-pass gives
SIGNOFF FAIL (routing and DRC fail, and setup and the electrical limits
are open), and the release run of the sign-off command on the same
database (``signoff run signoff/mvem.toml --release``) gives SIGNOFF FAIL
(25 checks pass, and routing, DRC, slack and electrical fail), because the
release bars take every open item as a failure.

What is closed
--------------

- Function: the bench (16 of 16 runs), the bench on the synthesised and
  final netlists with memory BIST on all 14 SRAMs (24 of 24), coverage,
  mutants, equivalence, the RTL's assertions and the four-state run.
- Scan: the flush passes through all eight chains of the final netlist
  (seven of 1,344 or 1,345 flops on ``clk`` and one of 148 on
  ``ring_clk``).
- Timing: hold at every corner in both modes, recovery and the 2.5 ns
  reset bound, clock slew at the typical corner, and the constraint checks.
- Layout: LVS, antenna, and global and detailed routing with no overflow
  or router marker.
- Grid: static drop at 1.25 times peak is 1.27% (VDD) and 1.32% (VSS)
  against 2%, and Metal1, the vias, TopMetal1 and the clock trunks are
  within 60% of the LEF's DC limit.
- Views: ``make handoff`` builds the GDS, the abstract, Liberty at three
  corners, the netlist, SPEF and SDC, and ``make check-views`` reads each
  back.

Open items
----------

Each item stands in signoff/pending with its figure and cause.

===================================  =========================================
Item                                 Figure in run ninth-pass
===================================  =========================================
Setup, func, slow corner             -0.451 ns, 67 of 20,584 endpoints, TNS
                                     -5.886 ns
Slew and capacitance                 3 pins and 12 pins over
Routing check                        3 Metal4 spacing items at the clock trunk
Clock insertion delay                3.336 ns on 391 register sinks (3.0 ns)
Reset path to S1's BIST enable       -0.112 ns over 104 pins
Grid electromigration                Metal5 1.243 times the limit on 3
                                     segments at the north-west tap
Utilisation over the L               55.74% (52%)
DRC                                  M4.b and M4.e at one place beside the
                                     clock trunk (724.03, 1057.98 um)
===================================  =========================================

Hand-off
--------

- doc/integration.rst gives the outline, taps, clocks, resets, modes and
  views, with this run's figures.
- doc/pin_order.csv is the pin order, written from the final database.
- doc/em_ir_report.rst gives the grid's current per layer and via layer,
  the current of each tap and the drop of each rail at 1.25 times peak.
