Placement by unit, and clock slew at the typical corner
=======================================================

The floorplan puts each unit beside the macros that it reads and writes:
the interpolator in the channel between the two map rows, the map index
near it, the solve stages by SC and their flow tables, the integrators and
the sequencer in the north arm by S0, S1 and P, and the result path by the
south edge. Global placement does not follow that plan, and run
fourth-pass missed the typical corner's clock slew limit at 13 sinks. This
note covers both. All runs here were on the frozen RTL (8fe54dd) in a
scratch build at one thread a run, starting from the grid databases of runs
fourth-pass and fifth-pass, and none was routed.

Units in the placement
----------------------

The netlist is flat, so only registers keep their unit's name. Each
unnamed cell takes the unit of the nearest named cell over nets of at most
16 pins (flow/units.tcl). ``make unit-picture UNIT_DB=...`` draws the
placed block with the cells coloured by unit and the macros outlined:

=============  ==========  =============  ==========
Unit           Colour      Unit           Colour
=============  ==========  =============  ==========
u_interp       red         u_integ        blue
u_mapidx       orange      u_seq          purple
u_solve[0]     green       u_result       brown
u_solve[1]     cyan        u_ring         pink
=============  ==========  =============  ==========

.. image:: placement_by_unit/before.png

Run fourth-pass after repair (above). We counted each unit's cells inside
a box taken from the macros and the die, the same box for both grids:

=============  ====================================  ============  ============  ============
Unit           Box                                   fourth-pass   fifth-pass    seeded (a4)
=============  ====================================  ============  ============  ============
u_interp       channel between the map rows          37%           35%           25%
u_mapidx       above the upper row, west of the neck 15%           1%            13%
u_solve[0]     east of the flow tables' west edge    85%           88%           98%
u_solve[1]     same box                              18%           14%           55%
u_integ        north arm                             55%           50%           67%
u_seq          north arm                             33%           37%           40%
u_result       south of the lower row                68%           62%           19%
=============  ====================================  ============  ============  ============

Three units sit on both sides of a macro row. In run fourth-pass 32% of
the interpolator lies above the upper map row and 22% below the lower
row, which is where the lane paths go round the second row. Half of
``u_solve[1]`` lies in the interpolator's channel and a quarter below the
lower row (fifth-pass). A third of the integrators and most of the
sequencer sit in the south arm above the map rows, and the map index sits
in the north arm, away from the banks that it addresses.

Fences
------

We first fenced the units with odb regions and groups (``dbRegion``,
``dbGroup``), every box derived from the macro instances and the die.
The placer diverged on both grids::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.6100.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

Each region counts the unusable area of the whole L core (2.30 mm2: the
notch, the macros and their halos) as its own fixed area, so every region
gets a negative target density. This placer cannot fence units on this
floorplan.

Seeded start
------------

The flow can instead move each unit's cells from the quadratic placement
into its box, scaled so that they keep their order, and start the full
placement from there (``UNIT_REGIONS`` in the placement settings). The
units do not stay: in the seeded run the interpolator moved south of the
lower row (57%), and the result path moved into the channel.

Setup at the repair stage, slow corner, from the flow's report:

==========================  ==================  =================  ==================
Grid database, placement    Setup WNS (TNS)     Hold, slow         Cells (um2)
==========================  ==================  =================  ==================
fourth-pass, flow           -1.481 (-80.3)      -0.306             83,603 (1,254,531)
fourth-pass, seeded (a4)    -0.684 (-3.1)       -0.284             82,662 (1,218,600)
fourth-pass, seeded, d4     -0.343 (-97.2)      -0.275             82,700 (1,229,305)
fifth-pass, flow            -1.122 (-14.3)      -0.225             83,547 (1,223,974)
fifth-pass, seeded (a5)     -2.043 (-14.4)      -0.388             82,374 (1,210,887)
==========================  ==================  =================  ==================

Run d4 started the seeded placement with a density penalty of 0.01 in
place of the default, and 98 of its misses are result FIFO paths. The
seeded start gained 0.8 ns on one grid and lost 0.9 ns on the other. Both
are within the spread that placement shows here, so the flow keeps
``UNIT_REGIONS`` empty and places as before. In both seeded runs the worst
path is the integrators' shared multiply, ``exponent_select`` to
``exponent_product[24..29]``.

.. image:: placement_by_unit/after.png

The seeded placement a4 after repair (above).

Clock slew
----------

The sign-off limits clock pin slew to 150 ps at the typical corner. The
flow loads only the slow and fast corners, so ``make check-clock-slew``
reads the tree's database once for each corner, on the placement estimate
with the tree's wires on Metal5, and fails only at the typical corner.
It fails on run fourth-pass's tree (0.525 ns, 20 pins) and on a database
without a tree.

Run fourth-pass's worst sinks were registers that the tree builder left on
branch nets, such as ``clknet_7_0_0_integ_clk`` (``u_integ.result_data[35]``,
a buf_8 net of 454 x 590 um), a long-wire buffer's net of 1,283 um out to
``u_ring.staging[19]``, and SRAM clock pins hung on leaves up
to 323 um from the leaf buffer. The tree stage now gives every sink farther
than ``CTS_SINK_REACH`` (120 um) from its driver a buf_8 beside it, shared
with the net's sinks within one cluster diameter. Fed from the net above,
such a buffer put its long wire on every branch there and raised the worst
latency by 0.17 ns, so it stays on the sinks' own net.

==================================  ==================  ==================  ==================
After the tree stage                fourth-pass tree    this flow, same     this flow, seeded
                                                        placement           placement a4
==================================  ==================  ==================  ==================
Sinks behind a new buffer           none                169 (119 buffers)   92 (83 buffers)
Clock pin slew, typical             0.525 ns (20 over)  0.095 ns            0.067 ns
Clock pin slew, slow / fast         0.542 / 0.517       0.177 / 0.056       0.110 / 0.044
clk latency, timer, slow            1.56 to 2.50        1.56 to 2.31        1.50 to 2.02
Own script: insertion, skew         3.035, 0.791        3.037, 0.792        3.052, 0.877
Setup after repair, slow            -0.547 (-2.9)       -0.557 (-3.1)       -0.771 (-4.7)
Hold, slow / fast                   0.096 / 0.050       0.096 / 0.050       0.076 / 0.050
==================================  ==================  ==================  ==================

The slews are placement estimates. The sign-off measured 301 ps on run
fourth-pass's extracted final database where the estimate gives 525 ps
at its tree. ``make check-clock-tree`` uses the platform's clock wire RC
and reads high before routing. On run fourth-pass it gave 3.035 ns at the
tree and 2.76 ns on the extracted final database, so the 3.037 and
3.052 ns above are expected to fall under the 3.0 ns limit once routed,
but this is not shown. The three worst sinks are ``u_ring.staging`` registers
that the placement spread across the chip.

Not done
--------

- No run was routed, so neither change has a sign-off figure. The clock
  slew row in signoff/pending stays until a routed run is signed off.
- The seeded start was judged on two grid databases only, and the seeded
  runs' trees were not built on the fifth-pass grid.
- The ring (81,000 um2 of cells) does not fit the band of about 95,000 um2
  above S1 at the placement density, so it had no box.
- Fences need a placer whose regions count only their own fixed area.
