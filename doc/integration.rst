Cubeb-MVEM integration notes
============================

``mvem`` is one flat hard block in IHP SG13G2 on an L-shaped outline, with
14 SRAMs, a core clock of 133 MHz and a register ring on its own clock. These
notes give the chip team what it needs to place, supply, time and test the
block. The figures come from run fourth-pass (RTL 8fe54dd), its final
database and its whole sign-off run, unless a row names another run. The
block is not signed off, and the open items are listed at the end.

Outline and keep-outs
---------------------

The bounding box is 2376.96 x 2381.40 um with its origin at the lower left.
The host-interface block fills the notch, the north-east quarter from
(1188.48, 1190.70) to (2376.96, 2381.40), so the block covers the L of
4,245,369 um2.

- The abstract gives the L as an OVERLAP polygon and obstructs Metal1 to
  TopMetal1 over the L only, with a hole at every pin. The notch is free on
  every layer, and so is TopMetal2 over the whole block.
- A tool that ignores OVERLAP sees the full box, and the host-interface
  block in the notch then overlaps ``mvem``. Such a tool needs both placed
  as fixed instances and that overlap accepted by hand. We have not yet
  placed the abstract in a chip.
- The GDS draws the placement boundary (189/4) as the full box. The
  standard cells at the notch's west edge carry NWell and pSD 0.24 um into
  the notch, from x 1188.48 to 1188.72 um. The host-interface block must keep
  its own wells at the well spacing from that line.
- The block routes no signal above TopMetal1, and nothing of it lies on
  TopMetal2 or TopVia2.

Layers
------

================  ==========================================================
Layer             Use in the block
================  ==========================================================
Metal1            cell rails (0.44 um) and signal routing
Metal2, Metal3    signal routing; pins on Metal2 on the horizontal edges
                  and on Metal3 on the vertical edges
Metal4            signal routing outside the SRAMs; the SRAMs' supply pins
Metal5            horizontal straps (2 um, 37.8 um pitch), the south feeder
                  and the SRAM straps, and signal routing
TopMetal1         vertical straps (4 um, 75.6 um pitch), the west and south
                  feeders, the ten supply taps and signal routing
TopMetal2         not used; left to the chip's rails
================  ==========================================================

Pins
----

Every signal pin is 0.3 x 1.0 um, lies wholly inside the die and outside
the notch, and is drawn 1 um deep from its edge. The pin order, with each
port's edge, layer, centre and place along the edge, is generated from the
final database by ``make pin-order`` into doc/pin_order.csv. The script
fails if a port of the interface document is missing or on the wrong edge.

==============  ======================  =======  ==============================
Edge            Ports                   Layer    Span (um)
==============  ======================  =======  ==============================
west            test and scan ports     Metal3   y 595.35 to 731.35, 8 um pitch
west            ``rst_n``, ``clk``,     Metal3   y 1182.70 to 1198.70
                ``step_tick``
west            ring ports              Metal3   y 2272.40 to 2328.40
south           result stream           Metal2   x 529.24 to 659.24, 2 um pitch
notch south     actuator stream         Metal2   x 1208.48 to 1338.48, 2 um pitch
notch west      map-load stream         Metal3   y 1210.70 to 1308.70, 2 um pitch
==============  ======================  =======  ==============================

Supply taps
-----------

The chip's TopMetal2 rails drop onto ten TopMetal1 pads of 14 x 20 um, five
a rail, which are the block's only supply pins. Three sit on the west feeder
at 1/6, 1/2 and 5/6 of the height and two on the south edge at 1/4 and 3/4
of the width. The currents below are each tap's share at the peak workload
(the bench's surge window from 71,051 to 74,891 ns, 166.6 mW at the
typical corner). The power run reads only the SRAMs' typical Liberty, which
gives them 20.7 mW, so every current and drop here is an estimate in that
share.

====  =====  ================  ============  ==============  ==============
Rail  Edge   Pad centre (um)   At peak (mA)  At 1.25 x (mA)  TopMetal2 (um)
====  =====  ================  ============  ==============  ==============
VDD   west   (11.80, 396.90)   15.48         19.35           2.02
VDD   west   (11.80, 1190.70)  27.95         34.94           3.64
VDD   west   (11.80, 1984.50)  35.94         44.93           4.68
VDD   south  (585.24, 10.00)   27.86         34.83           3.63
VDD   south  (1773.72, 10.00)  31.59         39.49           4.11
VSS   west   (29.80, 396.90)   16.55         20.69           2.15
VSS   west   (29.80, 1190.70)  27.26         34.08           3.55
VSS   west   (29.80, 1984.50)  37.24         46.55           4.85
VSS   south  (603.24, 10.00)   26.27         32.84           3.42
VSS   south  (1791.72, 10.00)  31.50         39.38           4.10
====  =====  ================  ============  ==============  ==============

The last column is the least TopMetal2 width that carries the tap's own
current at 1.25 x peak within 60% of the LEF's DC limit (16 mA/um). A rail
that feeds several taps in series must carry their sum. The TopVia2 array
on each pad needs 4 to 8 cuts at the same derating (10 mA a cut), and a pad
holds several times that number. The per-layer tables and the clock trunks
are in the electromigration and static drop report (``make em-ir-report``).

IR budget
---------

Drops add down the hierarchy, so the chip's budget must hold the block's
share as well as its own rails. The block is given 2% of 1.2 V per rail at
1.25 x peak (24.0 mV), which is 1.6% at peak.

====  =================  =====================  =====================
Rail  Drop at peak       Drop at 1.25 x peak    Share of its 2% used
====  =================  =====================  =====================
VDD   14.01 mV (1.17%)   17.51 mV (1.46%)       73%
VSS   14.48 mV (1.21%)   18.11 mV (1.51%)       75%
====  =================  =====================  =====================

The solver held every tap at exactly the rail voltage. Any difference
between the five taps of a rail at the chip level, and the drop along the
chip's rails to them, comes on top of these figures. We suggest the chip
budgets the block at its full 2% and not at the measured figure, since the
power rests on the typical SRAM model and the RTL is still changing.

Clocks
------

=========  ============  =======  ==========================================
Clock      Port          Period   Note
=========  ============  =======  ==========================================
clk        ``clk``       7.5 ns   func; 40 ns in shift
ring_clk   ``ring_clk``  50 ns    func, asynchronous to clk; 40 ns in shift
=========  ============  =======  ==========================================

The clock tree is inside the block. The project's own clock tree script
gives an insertion delay of 2.76 ns at most and a skew of 0.76 ns over every
clk sink, SRAM clock pins included, at the slow corner with extracted
parasitics, against the specification's 3.0 ns. The timing views carry the
tree's latency in their arcs and give it as clock tree paths, with the
source latency left to the chip:

=========  ======  ==================  ==================
Clock      Corner  Min tree path (ns)  Max tree path (ns)
=========  ======  ==================  ==================
clk        slow    1.67                2.43
clk        fast    0.80                1.20
clk        typ     1.12                1.66
ring_clk   slow    0.97                1.25
ring_clk   fast    0.49                0.65
ring_clk   typ     0.67                0.87
=========  ======  ==================  ==================

The block's port budgets (3.0 ns on the host streams, 4.1 ns on
``step_tick``, 3.75 ns on the result stream, 45% of the period on the ring
ports) count from the mean arrival of the block's own tree, so the chip's
launching and capturing registers must see the clock at about that latency.
A wrapper that gives the block its clocks with no latency of their own
misses hold at every input by about the tree's latency (1.69 ns slow,
0.80 ns fast, 1.10 ns typical), which shows the size of the balancing the
chip's tree must do.

Note that the timing views must be used with propagated clocks. With ideal
clocks OpenSTA takes the clock tree paths back out of every arc, and the
fast view's clock-to-output on ``res_data[57]`` then reads -0.56 ns in
place of 1.14 ns.

Resets
------

Each reset pin enters a two-flop synchroniser on its own clock, and that
clock must run while the pin is low. The minimum lengths, from the
specification's clocks, resets and modes section, are:

==============  ===============================  =============================
Reset           Minimum low time                 At release
==============  ===============================  =============================
``rst_n``       sampled low at 3 ``clk`` edges   ``step_tick`` acts from the
                (any low time of 30 ns)          4th edge sampled high, and
                                                 words are taken from the 5th
``ring_rst_n``  sampled low at 2 ``ring_clk``    a shift, capture or update
                edges (any low time of 150 ns)   acts from the 3rd edge
==============  ===============================  =============================

A core reset keeps the SRAM contents, but the host must reload the state
banks before the next step. It returns the configuration to its defaults
and drops a staged one, while the status snapshot survives. A ring reset
keeps the staging register, the configuration and the snapshot. Each
reset's full effect is in the specification. The core reset reaches each
unit through a registered copy of the synchroniser's output, which adds
the fourth edge at release.

In shift, ``test_mode`` bypasses both synchronisers, and the tester drives
each reset in step with its shift clock.

Modes and test
--------------

======  =============  ===========  ==========================================
Mode    ``test_mode``  ``scan_en``  Clocks and ports
======  =============  ===========  ==========================================
func    0              0            clk 7.5 ns, ring_clk 50 ns; ``scan_in``
                                    ignored, ``scan_out`` held at 0
shift   1              1            both clocks 40 ns (25 MHz); every port
                                    budgeted at 45% of the period
======  =============  ===========  ==========================================

Full scan uses eight chains. Chains 0 to 6 run on clk and hold 1,161 or
1,162 flops each (chain 3 has 1,162), and chain 7 runs on ring_clk with 147
flops, 8,275 in all. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
no chain mixes clocks or ends on a synchroniser's first stage. The project's
scan flush (``make check-scan``) on run fourth-pass's final database
measured each chain's length as above and shifted patterns through all
eight with 0 bits wrong.

Memory BIST runs in func mode. It starts when the ring loads the hold rank
with ``bist_run`` (bit 132) set, runs March C- on all 14 SRAMs, and reports
``bist_done``, ``bist_fail`` and one fail bit per SRAM in the status
snapshot. It leaves every SRAM cleared, so the maps, tables and state must
be loaded again. The sign-off's netlist simulation passed 22 of 22 runs on
run fourth-pass's synthesised and final netlists, BIST included, each from
four start states.

Register ring
-------------

The ring is 136 bits on ``ring_clk``. The host shifts with ``ring_shift``,
bit 0 first from ``ring_sdi``, reads bit 0 on ``ring_sdo``, loads the
configuration with ``ring_update`` and the status snapshot with
``ring_capture``. Each request runs a four-phase handshake with the core,
and ``ring_busy`` is 1 until it is back at rest. While ``ring_busy`` is 1
the block ignores ``ring_shift``, ``ring_capture`` and ``ring_update``, so
the host must wait for it to fall. A capture is whole only if status bit 0
is set. The ports are timed at 45% of the ring period on both sides. The
bit maps and the outcome of every request that meets another are in the
interface document.

Views
-----

``make handoff`` builds every view from the final database into
build/handoff. ``make check-views`` reads each one back with the tool that
takes it and fails on a damaged copy (``make check-views-fault``).

==================  ====================================  ============================
File                Content                               Mode and corner
==================  ====================================  ============================
mvem.gds            layout, SRAMs and cells merged        -
mvem.lef            abstract: L outline, pins, taps       -
mvem_slow.lib       timing view                           func, 1.08 V 125 C
mvem_fast.lib       timing view                           func, 1.32 V -40 C (SRAMs
                                                          at -55 C)
mvem_typ.lib        timing view                           func, 1.20 V 25 C
mvem.v              scan-inserted netlist, no fill cells  both
mvem_slow.spef,     parasitics of the routed block        one nominal extraction,
mvem_fast.spef,                                           written once a corner
mvem_typ.spef
mvem_func.sdc       constraints of the final database     func
mvem_shift.sdc      constraints of the final database     shift
==================  ====================================  ============================

The timing views are written in func mode only. Shift is timed flat at the
chip level from the netlist, the shift constraints and the SPEF. The kit has
one set of extraction rules, so the three SPEF files carry the same RC.

What was run
------------

The views of run fourth-pass were rebuilt from its ECO database by the
finish, views and GDS stages of this flow, and ``make check-views`` passed
every part on them:

===========  =================================================================
Part         Result
===========  =================================================================
abstract     213 pins equal to the database's in name, direction, layer and
             shape; obstructions on Metal1 to TopMetal1 over the L, none in
             the notch, on TopMetal2 or over a pin
timing       the wrapper linked with the Liberty at three corners and the
             abstract; every functional port has a path at every corner;
             worst setup slack 0.334 ns (slow), 2.081 ns (fast), 1.437 ns
             (typical) with no chip latency
parasitics   each SPEF read onto the final database with no warning; 967
             drivers unannotated, all of them the clock tree's dummy loads,
             whose outputs have no routed net
constraints  func and shift SDC read in sta with the netlist, no warning,
             clocks clk and ring_clk
layout       one top cell ``mvem`` of 2376.96 x 2381.40 um, both SRAM masters
             merged, only NWell and pSD entering the notch (0.24 um)
===========  =================================================================

Its fault cases (``make check-views-fault``) caught 10 of 10 damaged copies:
a pin left out of the abstract, an obstruction on TopMetal2, one over the
notch, a truncated and a missing Liberty, a SPEF net renamed, an SDC port
that does not exist, a truncated netlist, a truncated GDS and a renamed top
cell. The whole sign-off run and the project's own checks on the same
database are in the run's record. Not run on these views: a chip-level
placement and route against the abstract, a merge of the GDS into a chip,
and timing of the shift mode at the chip level.

Open items
----------

The sign-off verdict of run fourth-pass is SIGNOFF FAIL. Each item below
stands in the sign-off's list of open items with its figure.

================  ==============================================================
Item              Figure (run fourth-pass)
================  ==============================================================
slack             setup -2.315 ns (448 endpoints, TNS -183.6 ns) on the
                  interpolator lanes; recovery -0.328 ns from the core reset
                  synchroniser; hold -0.004 ns at the fast corner and
                  -0.148 ns in shift at ``scan_in[3]``
electrical        89 slew and 58 capacitance pins over; 132 ports meet logic
                  with no buffer
clocks            clock slew 301 ps against 150 ps at the typical corner on
                  13 sinks
routing, drc      8 Metal2 spacing markers and M2.b 16, all at the result
                  pins, whose centres lie between Metal2 tracks
em_grid           Metal1 rails up to 1.55 times 60% of the LEF's limit at
                  1.25 x peak (386 segments), Metal5 up to 1.25 times (5)
reset_paths       -0.152 ns into the integrator's clock gate enable
================  ==============================================================

Run fifth-pass, which puts the pins on their tracks, passes the routing
check but misses setup by 3.122 ns. The pin order above is that of run
fourth-pass. The next run of record moves each pin centre onto the nearest
track of its layer, by at most half a track pitch.
