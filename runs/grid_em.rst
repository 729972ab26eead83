Grid current: rails beside the wide straps
==========================================

At 1.25 times peak the own IR and EM script failed run fourth-pass on Metal1
(worst 1.55 times 60% of the LEF's DC limit, 386 segments) and Metal5 (1.25,
5 segments). Drop was within 2% on both rails. This note finds what the hot
rail segments carry, changes the grid, and judges the new grid on run
fourth-pass's routed database.

What the hot rails carry
------------------------

The sign-off's current file of run fourth-pass (its ``ir`` folder) gives
each grid segment's current. We took every Metal1 segment over the limit
(0.211 mA for a 0.44 um rail at 1x peak), the stacks on its rail to either
side, and the current of every cell pin on that rail, from the instance
powers of the same run and the pin positions of its voltage file.

=============  ==================  ===========  ==================  ================
Rail (y, um)   Worst segment (mA)  Span (um)    Cells on span (mA)  Whole rail (mA)
=============  ==================  ===========  ==================  ================
VSS 827.82     0.328 at x 630      609.8-668.7  0.0004              0.010
VDD 1239.84    0.325 at x 601      592.0-630.5  0.0008              0.284
VDD 831.60     0.316 at x 608      590.5-630.4  0.0000              0.242
VSS 1205.82    0.276 at x 169      140.3-217.3  0.015               0.285
VDD 824.04     0.219 at x 631      631.4-708.3  0.064               0.392
=============  ==================  ===========  ==================  ================

On all 49 hot rails the worst segment carries 3.4 to more than 1,000 times
the current of the cells on its span (median 62 on VSS, 139 on VDD), and
no hot span's cells draw more than 0.064 mA. On 25 of the 49 rails the
cells of the whole rail draw less than the worst segment carries. The
current is lateral. All 386 hot segments lie beside a 14 um TopMetal1
strap: 300 within 135 um east of the south-west tap pair and 86 within
350 um of the west feeder. None lies beside the south-east pair. The stack under
the VSS tap strap at rail 827.8 takes 0.295 mA up through Via2, the rail's
own lateral current.

The cause is in the grid's shape. Metal5 joins only TopMetal1, so a rail
bridges every TopMetal1 strap it crosses. A wide strap is the lowest path
to its tap along its whole height, so the narrow straps beside it send
current across to it, and per unit height the rails (five of each net in
37.8 um, 0.44 um each) conduct about as much as the one 2 um Metal5 strap.
The current per rail depends on the voltage slope across the straps, not
on the span, which is why the denser TopMetal1 straps studied in the
fifth-pass record would not have cured it.

Note that PSM's current file leaves out the terminal connections, which
join a cell's pin shapes at 1 mOhm, so the current along a rail shows up
only on the pieces between pins. The figures above are the solver's.

Metal3 shorts at the wide straps
--------------------------------

The router of run fourth-pass ended with 4 Metal3 shorts to VSS, and its
first route had 4 as well, two of them under the west feeder. Each is a
0.2 x 0.2 um box on a VSS rail under a 14 um VSS strap::

    srcs: net:net38476 net:VSS
    bbox = (600.3800, 835.2800) - (600.5800, 835.4800) on Layer Metal3

Under a 14 um strap each rail's stack is one row of 34 cuts, so Metal2,
Metal3 and Metal4 each carry a 13.8 x 0.2 to 0.29 um bar on every rail of
that net. The cells under the tap straps are routed around these bars: in the
final database net38476 passes 0.22 um below and above the bar at y 835.38 on
Metal3 and turns round its west end with a wrong-way Metal3 jog. The final
wires clear the bars, and ``drt::check_drc`` on the final database finds no
marker in the boxes round two of the four places, which is why the sign-off
routing check and DRC show nothing. We did not find why the router's own
report keeps them.

The new grid
------------

- The rails no longer join the feeders and tap pairs. The grid stage removes
  the Metal1 to TopMetal1 stacks under the 14 um straps (5,585 vias and
  their Metal5 pads), away from the SRAMs. The rails there are fed from the
  narrow straps on either side, and Metal5 alone carries current into the
  wide straps. This also removes the bars that the router had to go round.
- Metal5 straps are 2.2 um at 15.12 um a pair (were 2.0 um at 37.8 um),
  midway between a rail of each net, 0.48 um from the other net's stack pads.
  This is 2.7 times the horizontal Metal5 of each net.
- The SRAM grid's Metal5 straps are 4 um (were 2 um). The SRAM at the top of
  the west edge lies under the feeders, and its VSS strap that crosses the
  tap at y 1984.5 was the next hot spot (1.11 at 3 um).

The taps, feeders, TopMetal1 straps and the tap file are unchanged
(``make check-sources`` compares the same taps).

How it was judged
-----------------

Run fourth-pass's final database was copied, its VDD and VSS wires and pins
removed, and the grid stage of this commit run on it (3 threads), so the
signal routing is that of run fourth-pass and the new Metal5 straps overlap
some of its wires. The result was put in the build's final database, and then::

    signoff run signoff/mvem.toml --only power,ir --out build/so-ir
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=164.57
    bash scripts/check_power.sh build/flow/6_final.odb build/so-ir/ir build/so-ir/em_excerpt.rst

The own script's lines for the two layers that failed before::

    Metal1     1.0 mA/um   740596  0.839        0     VSS (168.9, 1205.8)
    Metal5     2.0 mA/um   20784   0.955        0     VSS (35.3, 1985.9)
    check_power: PASS

==========  ==========================  ==========================
Item        Run fourth-pass (old grid)  New grid on its routing
==========  ==========================  ==========================
Metal1      1.551, 386 over             0.839, 0 over
Via1        0.083 (25,691 judged)       0.079 (10,253 judged)
Via2        0.083                       0.079
Via3        0.083                       0.079
Via4        0.477                       0.298
Metal5      1.250, 5 over               0.955, 0 over
TopVia1     0.303                       0.115
TopMetal1   0.315                       0.290
Trunks      0.104 at most               0.104 at most
VDD drop    17.51 mV, 1.46%             14.24 mV, 1.19%
VSS drop    18.11 mV, 1.51%             14.72 mV, 1.23%
==========  ==========================  ==========================

Ratios are the worst segment or via at 1.25 times peak against 60% of the
LEF's DC limit. Two steps on the way, each judged the same way:

=========================================  ==============  ==============
New core grid, SRAM straps of              Metal1          Metal5
=========================================  ==============  ==============
2 um (as before)                           0.969, 0 over   1.198, 3 over
3 um                                       0.866, 0 over   1.108, 2 over
4 um (this commit)                         0.839, 0 over   0.955, 0 over
=========================================  ==============  ==============

Metal5 is now the binding layer, at the SRAM's VSS strap where it leaves the
west feeder beside the tap at y 1984.5. A 6 um Metal5 strap laid over a rail
of its own net was tried first and failed channel repair (PDN-0179), because
pdngen no longer stacks a rail that lies under a strap of its own net.

The power is 164.6 mW against 166.6 mW in run fourth-pass with the same
netlist and workload. We did not trace the difference. The clock trunks are
the routed ones of run fourth-pass and did not change.

Routing resources, from a global route of run fourth-pass's tree database
with each grid (2 threads, layer adjustments as the flow's, without the
trunk's rule or timing repair):

=========  ==========================  ==========================
Layer      Old grid (tracks, usage)    New grid (tracks, usage)
=========  ==========================  ==========================
Metal2     569,112, 38.31%             591,506, 38.28%
Metal3     736,954, 37.10%             737,302, 39.09%
Metal4     866,952, 17.43%             900,213, 16.12%
Metal5     1,067,832, 13.13%           855,443, 14.63%
TopMetal1  135,002, 11.26%             135,008, 10.64%
Overflow   0                           0
=========  ==========================  ==========================

Metal5 loses a fifth of its tracks and stays under 15% used. Metal2 and
Metal4 gain about 4% under the wide straps.

Not done
--------

- The new grid has not been placed and routed: the figures above are of a
  grid laid over run fourth-pass's routing. DRC, the routing check and LVS
  of a block built with it, and the router's markers under the wide straps,
  wait for the next run.
- The SRAM straps' routing cost was not measured separately (the global
  route above used 2 um SRAM straps).
