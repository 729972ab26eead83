Macro channels: global route overflow of the carry-save netlist
================================================================

Run eighth-probe (97317dc, the carry-save solve product and the result FIFO
change) stopped in global routing with GRT-0116::

    Metal1           46813         13239           28.28%             1 /  0 /  1
    Metal3          704961        365440           51.84%             1 /  0 /  4
    Metal5          761188        199788           26.25%             2 /  0 / 22
    Total          3084541       1046589           33.93%             4 /  0 / 27

Run seventh-pass, one commit earlier in the RTL and with the same floorplan
and grid, routed with no overflow, so the margin was already thin.

How the overflow was found
--------------------------

Each route below is a scratch copy of the stage's own commands up to its
first ``global_route`` (layers, adjustments, Metal4 obstructions, trunk
rule, pin access, 50 congestion iterations) with ``-allow_congestion``, on
the shift hold database named in the table, 4 or 5 threads. On run
eighth-probe's database it gives the stage's table above exactly. The
guides were written out and every horizontal guide that crosses a given x
inside a channel was counted, by the unit of the net's driver.

The overflow of run eighth-probe lies in two columns of the channel between
the map rows (y 371 to 571 um), x 698 to 713 um and x 1,606 to 1,613 um,
one to two wires over in each gcell. These are the gcells under the TopMetal1
straps at x 705.4 and 1,612.6 um, the first straps inside the inner ends of
the rows (C1 and C3 start at x 686.3 um, T0 and T2 end at x 1,619.9 um).
Each narrow strap has a stack from every rail of its net, and the stack's
pads (4.0 x 0.44 um on Metal2 to Metal4, 3.98 x 0.62 um on Metal5) take two or
three of the nine Metal3 and Metal5 tracks of each row pair. The channel's
wires are densest just there::

    cut x (um)   wires in the channel   largest shares
    702          763                    u_integ 286, u_interp 145, u_mapidx 83, u_ring 59, clock 49
    720          604
    1,610        758                    u_interp 457, u_integ 100

The integrators' share is their own logic placed along the south arm, since
the integrators have no region (run placement-by-unit).

What was tried
--------------

================  =============================  ===========================================  ========  =====================================
Route             Placement                      Change                                       Overflow  Where
================  =============================  ===========================================  ========  =====================================
eighth-probe      eighth-probe                   none                                         27        map channel, straps at x 705 and 1,613
m3-020            eighth-probe                   Metal3 adjustment 0.2 instead of 0.3         16        mouth of the state channel
zone30            eighth-probe                   no rail stacks within 30 um of channel ends  18        map channel, next straps in (x 743,
                                                                                                        1,575)
zone30-m3         eighth-probe                   both                                         15        mouth of the state channel
chanend           its own (grid of zone30)       as zone30                                    37        map channel at x 778 and 1,570, state
                                                                                                        channel mouth
chanend-m3        chanend                        and Metal3 0.2                               9         mostly the state channel mouth
chan250           its own                        zone30, map channel 250 um                   182       state channel mouth, up to 18 in a
                                                                                                        gcell
chan3             its own                        chan250 and state channel 130 um             60        state channel mouth
chan3-m3          chan3                          and Metal3 0.2                               45        state channel mouth
chan5             its own                        chan250 and state channel 160 um             54        state channel mouth
chan6             its own                        chan3 and the state channel at 30% density   0         -
================  =============================  ===========================================  ========  =====================================

Placements differ whenever the floorplan or the grid changes, since the
routability mode of global placement sees the supply stacks. Setup after
the tree's repair spread over -0.089 to -0.619 ns across these placements
(chan3 -0.125 ns, chan6 -0.530 ns), so no figure of timing decides between
them.

Removing the stacks only moved the overflow one strap further in, and a
lower Metal3 adjustment only moved it to the north arm. Widening the map
channel cleared it for good, but then the channel between the state banks
overflowed at its mouth (x 734 to 790 um), whatever its height::

    chan3, cut x 745 um   501 wires   u_integ 282, u_seq 93, u_mapidx 42, u_state0 33

The channel is open only to the east, and the integrators' logic fills it.
After global placement it held 2,217 cells at 30.7% density in chan3 and
2,621 cells at 33.3% in chan5 (160 um). With a partial blockage of 30% the
placer left 301 cells (6.3%), and global routing needed 13 extra
iterations and finished with no overflow, 8.74 m of wire and a runtime of
2 min 41 s (20 min for the congested routes).

Fix
---

The floorplan makes the map channel 250 um tall and the state channel
130 um, with a placement blockage of 30% density over the state channel.
The grid leaves out the rail stacks within 30 um of each end of a channel
between two macros (725 vias in 12 zones). The stacks' removal is kept
although it alone did not clear the overflow, because every clean route
above was made with it. Its effect on rail electromigration was not
measured here. The result band below the map rows and the solve channel
above them lose 20 and 30 um.

Not checked
-----------

- Only chan6 was routed past global routing (below). Run-to-run spread
  means the next placement may still come close to the limit.
- The grid's current figures for the new stack pattern come only from the
  next whole run's power and IR sign-off.
