Sixth pass: global route overflow
=================================

Run sixth-pass (commit d3d05f3) is the first run of the pipelined RTL
(91,778 instances), the fixed outline of 2341.44 x 2336.04 um and the grid
of the record "Grid current: rails beside the wide straps". Its global route
stage stopped with GRT-0116::

    Metal1    47063  13528  28.74%  1 / 0 / 4
    Metal3   704961 355159  50.38%  2 / 0 / 10
    Metal5   761188 186702  24.53%  3 / 1 / 67
    TopMetal1 129970 16752  12.89%  0 / 5 / 1638
    Total   3084791 1017401 32.98%  6 / 6 / 1719

How the overflow was found
--------------------------

Every figure below comes from a scratch global route of a copy of run
sixth-pass's ``4_2_shift_hold.odb``, with the stage's own commands up to its
first ``global_route`` (layers, adjustments, Metal4 obstructions over the
SRAMs, trunk rule, pin access, 15 congestion iterations), timing loaded as in
the stage, ``-allow_congestion`` and 2 threads. With the committed settings
it gives the stage's table above exactly. The routed copy was saved, and each
gcell's capacity and usage per layer was read from the database's gcell grid
and matched against the guides.

The TopMetal1 overflow is not a few places of zero capacity. It lies in
1,379 gcells spread over the whole core, each with two or three tracks and one
to three wires too many, and 77% of the TopMetal1 guide length belongs to
clock nets (108 mm of 140 mm).

The cause is the router's choice of clock nets. With timing loaded it takes
them from the timing graph (``Found 2524 clock nets``), sets their signal
type to clock again, and keeps each one that drives no register on the clock
layers. The stage marked every tree net but the trunk as a signal, so that
they would route freely, and this had no effect: 584 nets between tree
buffers were held to Metal5 and TopMetal1, and TopMetal1, the only vertical
layer among them, has one or two free tracks in a 7.2 um gcell. Runs
fourth-pass and fifth-pass did the same (2,027 and 2,160 clock nets) and
fitted. A route without timing finds no clock nets and leaves TopMetal1 at
4.9% with no overflow.

The grid decides whether the clock nets fit. The grid of commit 2e83765
was laid again over the same placement (supply wires and pins removed, its
grid stage re-run), and the route is clean. The committed grid laid the same
way routes exactly as the stage's own grid (checked without timing).
The new Metal5 straps take 29% of Metal5 (761,188 tracks against 1,031,300),
and the clock nets' TopMetal1 guides grow from 71 mm to 108 mm.

The rest of the overflow is signal wiring at the east end of the channel
between the state banks (x 700 to 790 um, y 1990 to 2110 um), where the
upper bank's 346 connected pins face the channel and all its buses come in from
the east, and in the channels between the map SRAM rows near x 170 to 850 um
and x 1600 um. In the channel between the banks the worst column (x 741.6 um)
is under a 4 um TopMetal1 strap, whose rail stacks add a Metal5 pad on every
VSS rail beside the 2.2 um straps.

Overflow by layer
-----------------

=========================  ======  ======  ======  ======  ======  =========  =====
Route                      Metal1  Metal3  Metal4  Metal5  Top-    Metal5     Total
                                                           Metal1  tracks
=========================  ======  ======  ======  ======  ======  =========  =====
Committed grid and flow    4       10      0       67      1,638   761,188    1,719
Grid of 2e83765            0       0       0       0       0       1,031,300  0
SRAM straps 2 um           0       3       0       37      1,701   820,073    1,741
Critical nets 0%           3       5       1       62      1,939   761,188    2,010
Clock layers Metal4 up     2       6       4       27      0       761,188    39
same, SRAM straps 2 um     0       5       6       21      0       802,428    32
off the feeder
same, no Metal5 straps     0       0       1       12      0       771,718    13
between the state banks
Clock layers Metal4 up,    0       0       0       0       0       761,188    0
50 iterations
=========================  ======  ======  ======  ======  ======  =========  =====

Metal2 had no overflow in any route. The last two rows are grid changes that
were tried on top of the clock layer change: the three SRAMs under the west
feeder keep 4 um straps and the other eleven get 2 um, and the core Metal5
straps that lie wholly in the channel between the state banks are removed
with their TopVia1 cuts, while the rail stacks stay. The second moves the
overflow out of that channel. A route with every layer open to the clock nets
gave 24, but the trunk then left the upper layers for Metal2 and Metal3.

The fix
-------

The clock layers are now Metal4 to TopMetal1 (``CLOCK_TREE_LAYERS``), and
the trunk's double width and spacing cover Metal4 as well. The tree's nets
take their vertical runs on Metal4, which is 22% used: clock guides on
TopMetal1 fall from 108 mm to 22 um and on Metal4 rise from 23 mm to 148 mm,
and the trunk runs on Metal4 and Metal5. The signal-type marking, which the
router overrode, is removed from the stage.

This removes the TopMetal1 overflow and leaves 39 gcells one track over in
the macro channels. Global routing now makes 50 congestion iterations (the
router's default) in place of 15, and these clear them::

    Metal1           47063   15674   33.30%   0 / 0 / 0
    Metal3          704961  342676   48.61%   0 / 0 / 0
    Metal5          761188  186801   24.54%   0 / 0 / 0
    TopMetal1       129970   11097    8.54%   0 / 0 / 0
    Total wirelength: 9167788 um
    Global routing runtime = 00:21:26

The routes in the table kept the trunk rule on Metal5 and TopMetal1. With
the committed settings, where the rule also covers Metal4, the route again
has no overflow on any layer (9,173,728 um, 21 minutes). The wire length is
0.2% to 0.3% below the failed route's 9,191,988 um. Each route took 21
minutes at 2 threads beside other jobs, against 7 minutes for 15
iterations. The grid is unchanged, so its electromigration figures stand.

Grid trial and electromigration
-------------------------------

The grid check of "Grid current: rails beside the wide straps" was repeated
in a scratch copy of that commit's tree: run fourth-pass's final database
with its supply wiring removed and the grid laid again, then ``signoff run
signoff/mvem.toml --only power,ir`` and ``scripts/check_power.sh``. The
committed grid gave that record's figures again (164.57 mW, Metal1 0.839,
Metal5 0.955). Without the Metal5 straps between the state banks:

=========  =============  ==========================
Layer      Committed      No straps between the banks
=========  =============  ==========================
Metal1     0.839          0.845
Via4       0.298          0.299
Metal5     0.955          0.960
TopVia1    0.115          0.116
TopMetal1  0.290          0.291
=========  =============  ==========================

Both pass the own check (every other layer at 0.08 or less, trunks at 0.104).
The change is not committed. It names the two state banks, and the extra
congestion iterations clear the channels without it.

Not done
--------

- The route with no overflow is the scratch route described above. The
  stage itself was not run with the fix, so its electrical repair, timing
  repair and antenna repair, and their incremental routes, are unchecked,
  and no detailed route was started. Metal4 clock wiring and the channels
  have not been seen by the detailed router.
- No trial thinned the core Metal5 straps away from the taps, which would
  need the electromigration check above for each step.
