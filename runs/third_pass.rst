Third pass: detailed routing that converges
============================================

Run ``third-pass`` takes the RTL of commit 8fe54dd (every multiply from a
register) with the flow of commit 30d52c7 from synthesis through detailed
routing at 8 threads, in the main build. It is the first run of that RTL
through the tree and routing.

Cause and fix
-------------

Run second-pass left 1,051 violations after eight iterations of detailed
routing, most of them over the SRAMs. Two causes were found in the kit's
data and the macros' LEFs:

- Metal4 over an SRAM holds its supply pins (2.81 um wide) and blockage
  stripes, with gaps of about 0.26 um between them, but the global router
  still counted tracks there. Nets crossing a macro were sent along Metal4
  and shorted to VDD and VSS. Metal4 is now obstructed over every SRAM at
  global routing, so nets cross the macros on Metal5 and TopMetal1 or go
  round them.
- The platform lays TopMetal1 tracks at 2.28 um, while the layer's width and
  spacing are 1.64 um each. The global router thus counted 44% more
  TopMetal1 wires than the detailed router can place, which gave the
  spacing markers on TopMetal1. Its tracks are now made at 3.28 um in the
  floorplan stage.

A global route of run second-pass's tree database with both fixes (4
threads, scratch) ended with no overflow and 24.7% usage, so the fixes cost
no routability.

Stages
------

================  =========  ============  ============  ============  ===========
Stage             Time (s)   Setup (ns)    TNS (ns)      Hold slow     Hold fast
================  =========  ============  ============  ============  ===========
repair            622        -0.444        -5.2
cts, tree built   765        -2.148        -19.3         -0.367        -0.299
cts, repaired                -0.547        -2.9          +0.096        +0.050
shift_hold        262        (func kept)                 +0.096        +0.050
global_route      567        -1.581        -229.0        -0.126        -0.286
================  =========  ============  ============  ============  ===========

Setup and hold are at the slow corner in ``func`` (hold fast at the fast
corner) with placement or global-route parasitics, so they are estimates.
The tree has 2,000 buffers for 8,281 sinks, with 1.56 to 2.50 ns of
insertion and 0.94 ns of skew at the slow corner after repair (the flow's
report). Global routing ended with no overflow::

    Metal4          866952        149921           17.29%             0 /  0 /  0
    Metal5         1067832        134104           12.56%             0 /  0 /  0
    TopMetal1         135002         12997            9.63%             0 /  0 /  0
    Total          3435127        815812           23.75%             0 /  0 /  0

After global routing the L holds 50.08% of cells and SRAMs
(``make check-utilisation``: 86,657 cells, 1,286,834 um2; 14 SRAMs,
780,223 um2), and 52% would need a die of 2333.18 x 2337.53 um.

Detailed routing
----------------

=========  ===================  ===================
Iteration  second-pass          third-pass
=========  ===================  ===================
0          42,041               39,670
1          14,813               13,919
2          13,544               12,863
3          1,888                684
4          1,374                222
8          1,051                134
10         stopped              70
21                              19
24                              26 (second route)
=========  ===================  ===================

The first route was stopped in iteration 25, since no iteration after the
21st had removed a marker and each took 3 to 4 minutes, and the stage was
run again from the same global routes with the router capped at 24
iterations (``DETAILED_ROUTE_END_ITERATION``). The second route took
8,516 s beside a CI run and ended with 26 markers, no antenna net, no
unrouted net and both supplies connected; the stage stops on the markers,
with its database saved. Markers over the SRAMs are gone. The first route
held 19 from iteration 21 on:

- 15 Metal2 spacing markers, each on one net only, at the ends of the
  result pins ``res_data[0]`` to ``res_data[24]`` on the south edge
  (y 1.0 to 1.115 um). The pins are 0.30 um wide and their centres fall
  between Metal2 tracks, so the router leaves the pin with a 0.20 um wire
  off its centre and a small step (22 such markers after the second
  route). Pins on the track grid are the fix.
- 4 Metal3 shorts to VSS at the via stacks from the Metal1 rails to
  TopMetal1 (under the west feeders at x 32 to 36 um, at x 605 um and at
  x 1793 um).

Timing and electrical at global route
-------------------------------------

The worst setup paths run from ``u_interp.lane[0].far_step`` and
``u_interp.fraction_x`` into the interpolator's product registers; after
the tree the worst ended on an ``xnor2_1`` driving 0.09 pF with 1.18 ns of
slew into ``u_interp.lane[0].far_high``.

The flow's electrical report after global routing lists the clock gate
enable of the map index (``u_mapidx_gate``) at 3.69 ns of slew against
2.51 ns, driven by a ``nand4_1`` over 0.20 pF, and SRAM address, data and
clock pins up to 0.66 ns over their 0.38 and 0.60 ns limits. The stage's
``repair_design`` found 84 slew violations and only resized one cell.
The same ``nand4_1`` makes the reset path check fail at -0.629 ns
(``make check-reset-paths`` on the global-route database with placement
parasitics).

ECO
---

The ECO was tried on the routed database of run second-pass (scratch).
Rebuffering in ``repair_timing`` stopped with RSZ-0074 and buffer removal
crashed, so setup repair is now limited to sizing and pin swaps. A
``repair_design`` on placement estimates, added for the clock gate enable,
inserted 40 buffers in 24 nets there. The ECO's detailed route then
stopped on DRT-1010 (non-orthogonal wires on nets that the ECO did not
mark, such as ``scan_out_6``), in both tries. A plain detailed route of the
same database read it without that error, so the ECO's edits leave those
wires; this is open.

Not done
--------

ECO, finish, views, stream-out and the whole sign-off run were not run on
this layout, so there is no GDS and no sign-off figure from it. The ECO,
finish, view and stream stages were run once on a routed database of run
second-pass (scratch): sizing and pin swaps took setup from -2.519 to
-1.498 ns, 34 hold buffers met hold, and the GDS streamed in 36 s.
