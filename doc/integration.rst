Cubeb-MVEM integration notes
============================

``mvem`` is one flat hard block in IHP SG13G2 on an L-shaped outline, with
14 SRAMs, a core clock of 133 MHz and a register ring on its own clock. These
notes give the chip team what it needs to place, supply, time and test the
block. The figures come from run seventeenth-pass and its final database,
unless a row or sentence names another run; the supply currents, drops and
electromigration figures come from run nineteenth-pass, the first whole run
of the flow that puts antenna diodes at the SRAMs. The block is not signed
off: the sign-off command passes run seventeenth-pass, whose GDS breaks the
antenna rule, and fails run nineteenth-pass on setup and port skew. The open
items are listed at the end.

Outline and keep-outs
---------------------

The bounding box is 2341.44 x 2336.04 um (5,469,697 um2) with its origin
at the lower left. The host-interface block fills the notch, the north-east
quarter from (1170.72, 1168.02) to (2341.44, 2336.04), so the block covers
the L of 4,102,273 um2. No row, cell, pin, strap or wire of the final
database enters the notch.

- The abstract gives the L as an OVERLAP polygon and obstructs Metal1 to
  TopMetal1 over the L only, with a hole at every pin. The notch is free on
  every layer, and so is TopMetal2 over the whole block.
- A tool that ignores OVERLAP sees the full box, and the host-interface
  block in the notch then overlaps ``mvem``. Such a tool needs both placed
  as fixed instances and that overlap accepted by hand. We have not yet
  placed the abstract in a chip.
- The GDS draws the placement boundary (189/4) as the full box. The
  standard cells at the notch's west edge carry NWell (31/0) up to 0.24 um
  and pSD (14/0) up to 0.07 um into the notch, from x 1170.72 um. Nothing
  else of the block lies in the notch. The host-interface block must keep
  its own wells and implants at the spacing rules from x 1170.96 um.
- The block routes no signal above TopMetal1, and the GDS has no shape on
  TopMetal2 or TopVia2.

SRAMs
-----

The 14 SRAMs keep orientation R0 or MX (FS in DEF), since their pins sit on
Metal2 at one long edge. MX turns a macro pins up.

===============  =====  ======  ==================  ====
Instance         Name   Orient  Lower left (um)     Pins
===============  =====  ======  ==================  ====
``u_cmap2``      C2     MX      (169.86, 232.54)    up
``u_cmap3``      C3     MX      (686.34, 232.54)    up
``u_tmap2``      T2     MX      (1203.30, 232.54)   up
``u_tmap3``      T3     MX      (1719.78, 232.54)   up
``u_cmap0``      C0     R0      (169.86, 601.32)    down
``u_cmap1``      C1     R0      (686.34, 601.32)    down
``u_tmap0``      T0     R0      (1203.30, 601.32)   down
``u_tmap1``      T1     R0      (1719.78, 601.32)   down
``u_surge``      SC     R0      (169.86, 1009.24)   down
``u_flow[1]``    -      R0      (1203.30, 1009.24)  down
``u_flow[0]``    -      R0      (1719.78, 1009.24)  down
``u_exponent``   P      MX      (5.22, 1208.02)     up
``u_state0``     S0     MX      (5.22, 1839.29)     up
``u_state1``     S1     R0      (5.22, 2088.07)     down
===============  =====  ======  ==================  ====

The channel between the map rows is 250 um tall (y 351.32 to 601.32 um).
The state banks face a channel of 130 um between them (y 1958.07 to
2088.07 um), which is open only toward the notch. S0 was turned pins up in
run ninth-pass, so that the state word register and each bank's BIST compare
registers, which global placement fixes at the data pins, sit between the
two banks.

Layers
------

================  ==========================================================
Layer             Use in the block
================  ==========================================================
Metal1            cell rails (0.44 um) and signal routing
Metal2, Metal3    signal routing; pins on Metal2 on the horizontal edges
                  and on Metal3 on the vertical edges
Metal4            signal routing outside the SRAMs; the SRAMs' supply pins
Metal5            horizontal straps (2.2 um, one of each net every 15.12 um),
                  the south feeder (14 um), the SRAM straps (4 um) and
                  signal routing
TopMetal1         vertical straps (4 um, 75.6 um pitch), the west feeder and
                  the two south tap pairs (14 um), the ten supply taps and
                  signal routing
TopMetal2         not used; left to the chip's rails
================  ==========================================================

Each Metal5 strap lies midway between two rails, so a pair repeats every
four rows. The rails join the narrow TopMetal1 straps through via stacks.
Under the six wide TopMetal1 straps (the west feeder and the south tap
pairs) the grid stage removes those stacks, 5,710 vias in run seventeenth-pass,
so the rails there are fed from the narrow straps on either side.

The grid also leaves out the stacks within 30 um of either end of a channel
between two macros, 920 vias in 12 zones in run seventeenth-pass. A stack's pads take
two or three of every nine Metal3 and Metal5 tracks, and the channels'
wires are densest where they pass the macros' ends. The rails in an end
zone are fed from the straps further into the channel.

Pins
----

Every signal pin is 0.3 x 1.0 um, lies wholly inside the die and outside
the notch, and is drawn 1 um deep from its edge. Each pin centre lies on a
routing track of its layer (0.48 um on Metal2, 0.42 um on Metal3), so pins
set 2 um apart sit 1.92 or 2.40 um apart on Metal2 and 1.68 or 2.10 um
apart on Metal3. The pin order, with each port's edge, layer, centre and
place along the edge, is generated from run seventeenth-pass's final database
by ``make pin-order`` into doc/pin_order.csv. The script fails if a port of
the interface document is missing or on the wrong edge. The spans below are
pin centres.

==============  ======================  =======  ===============================
Edge            Ports                   Layer    Span (um)
==============  ======================  =======  ===============================
west            test and scan ports     Metal3   y 584.22 to 719.88, 7.98 apart
west            ``rst_n``, ``clk``,     Metal3   y 1160.04 to 1176.00
                ``step_tick``
west            ring ports              Metal3   y 2226.84 to 2283.12
south           result stream           Metal2   x 520.32 to 650.40
notch south     actuator stream         Metal2   x 1190.88 to 1320.96
notch west      map-load stream         Metal3   y 1188.18 to 1286.04
==============  ======================  =======  ===============================

Supply taps
-----------

The chip's TopMetal2 rails drop onto ten TopMetal1 pads of 14 x 20 um, five
a rail, which are the block's only supply pins. Three sit on the west feeder
at 1/6, 1/2 and 5/6 of the height and two on the south edge at 1/4 and 3/4
of the width. The pad centres below are those of the grid stage (the same in
runs seventeenth-pass and nineteenth-pass), and the sign-off's IR sources
match them.

The currents are each tap's share at the peak workload (the bench's surge
window from 71,096 to 74,936 ns, 191.4 mW at the typical corner), from the
IR files of run nineteenth-pass's whole sign-off. The power run reads only the
SRAMs' typical Liberty, which gave them 20.7 mW, so every current and drop
here is an estimate in that share.

====  =====  ================  ============  ==============  ==============
Rail  Edge   Pad centre (um)   At peak (mA)  At 1.25 x (mA)  TopMetal2 (um)
====  =====  ================  ============  ==============  ==============
VDD   west   (11.80, 389.34)   18.28         22.84           2.38
VDD   west   (11.80, 1168.02)  33.71         42.13           4.39
VDD   west   (11.80, 1946.70)  47.76         59.70           6.22
VDD   south  (576.36, 10.00)   25.78         32.23           3.36
VDD   south  (1747.08, 10.00)  33.99         42.49           4.43
VSS   west   (29.80, 389.34)   19.97         24.96           2.60
VSS   west   (29.80, 1168.02)  35.08         43.85           4.57
VSS   west   (29.80, 1946.70)  44.85         56.06           5.84
VSS   south  (594.36, 10.00)   23.88         29.85           3.11
VSS   south  (1765.08, 10.00)  35.74         44.68           4.65
====  =====  ================  ============  ==============  ==============

The last column is the least TopMetal2 width that carries the tap's own
current at 1.25 x peak within 60% of the LEF's DC limit (16 mA/um). A rail
that feeds several taps in series must carry their sum. The TopVia2 array
on each pad needs 4 to 10 cuts at the same derating (10 mA a cut), and a pad
holds several times that number. Each rail draws 159.5 mA at peak, and the
north-west taps carry 30.0% (VDD) and 28.2% (VSS) of it. The per-layer
tables and the clock trunks are in the electromigration and static drop
report (``make em-ir-report``).

IR budget
---------

Drops add down the hierarchy, so the chip's budget must hold the block's
share as well as its own rails. The block is given 2% of 1.2 V per rail at
1.25 x peak (24.0 mV), which is 1.6% at peak. The drops below are run
nineteenth-pass's. The sign-off's solver joins each cell's supply pin to
every rail node under the pin, which takes most of each rail's resistance
out (runs/rail_current.rst), so the own power check solves the grid again
on the metal's own resistance from the sign-off's power table, and its drop
is the larger.

====  ======================  ======================  =====================
Rail  Sign-off solver, 1.25x  Own solve, 1.25 x peak  Share of its 2% used
====  ======================  ======================  =====================
VDD   15.83 mV (1.32%)        23.00 mV (1.92%)        96%
VSS   15.34 mV (1.28%)        22.88 mV (1.91%)        95%
====  ======================  ======================  =====================

Both solves held every tap at exactly the rail voltage. Any difference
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

The clock tree is inside the block. The finish stage reports the latency
over every sink, register and SRAM clock pins alike, in func mode on the
final database's own extraction. That extraction is nominal, and each
corner takes it with the wire capacitance scaled (1.12 slow, 0.88 fast):

=========  ======================  ================  =========
Clock      Corner                  Latency (ns)      Skew (ns)
=========  ======================  ================  =========
clk        slow (1.08 V, 125 C)    1.72 to 3.01      1.30
clk        fast (1.32 V, -40 C)    0.73 to 1.31      0.58
ring_clk   slow                    1.46 to 1.81      0.35
ring_clk   fast                    0.67 to 0.84      0.17
=========  ======================  ================  =========

The clk insertion delay of 3.01 ns at the slow corner is over the
specification's 3.0 ns limit (Floorplan section), and the project's own
clock tree check (``make check-clock-tree``) on the final database and its
slow SPEF fails. The clk register sinks lie between 1.896 and 3.014 ns
(skew 1.118 ns), the SRAM clock pins between 2.222 and 2.638 ns, and
ring_clk's registers between 1.616 and 1.814 ns. The closing stages put
delay cells in front of 39 tree buffers, to give endpoints that missed
setup a later clock. The six registers over 3.0 ns share one leaf, behind a
dlygate4sd3_1, and the next register arrives at 2.793 ns.

The timing views carry the tree's latency in their arcs and give it as
clock tree paths, with the source latency left to the chip. The figures
below span both edges:

=========  ======  ==================  ==================
Clock      Corner  Min tree path (ns)  Max tree path (ns)
=========  ======  ==================  ==================
clk        slow    1.42 to 1.46        2.46 to 2.52
clk        fast    0.67                1.13 to 1.15
clk        typ     0.95 to 0.96        1.58 to 1.62
ring_clk   slow    1.15 to 1.16        1.34
ring_clk   fast    0.61                0.70
ring_clk   typ     0.82                0.95 to 0.96
=========  ======  ==================  ==================

The block's port budgets (3.0 ns on the host streams, 4.1 ns on
``step_tick``, 3.75 ns on the result stream, 45% of the period on the ring
ports) count from the mean arrival of the block's own tree, so the chip's
launching and capturing registers must see the clock at about that latency.
The project's view wrapper gives the block its clocks with no latency of
their own. On run seventeenth-pass's views (``make check-views``) its worst
hold slack at the ports is -1.265 ns slow, -0.655 ns fast and -0.879 ns
typical, of the order of the tree's minimum path, which shows the size of
the balancing the chip's tree must do. Its worst setup slack is -0.198 ns
slow, where run sixteenth-pass's views gave +0.008 ns. That path was not
traced.

Note that the timing views must be used with propagated clocks. With ideal
clocks OpenSTA takes the clock tree paths back out of every arc. In run
twelfth-pass's fast view the shortest clock-to-output, on ``res_data[58]``,
then read -0.78 ns in place of 1.30 ns.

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

Full scan uses eight chains. Chains 0 to 6 run on clk and hold 1,344 or
1,345 flops each (chain 3 has 1,344), and chain 7 runs on ring_clk with
148 flops, 9,562 in all. These lengths are those of the scan stage, and a
trace of the final database from each ``scan_in`` port gives the same.
The final netlist holds 9,562 scan flops (9,102 ``sdfrbpq_1`` and 460
``sdfrbpq_2``). Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no
chain mixes clocks or ends on a synchroniser's first stage. The project's
scan flush (``make check-scan``) on run seventeenth-pass's final database shifted
patterns through all eight chains with 0 bits wrong.

Memory BIST runs in func mode. It starts when the ring loads the hold rank
with ``bist_run`` (bit 132) set, runs March C- on all 14 SRAMs, and reports
``bist_done``, ``bist_fail`` and one fail bit per SRAM in the status
snapshot. It leaves every SRAM cleared, so the maps, tables and state must
be loaded again. The sign-off's netlist simulation passed 24 of 24 runs
on run seventeenth-pass's synthesised and final netlists, BIST included.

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
mvem_fast.spef,                                           capacitance x 1.12 (slow),
mvem_typ.spef                                             x 0.88 (fast), x 1.0 (typ)
mvem_func.sdc       constraints of the final database     func
mvem_shift.sdc      constraints of the final database     shift
==================  ====================================  ============================

The timing views are written in func mode only. Shift is timed flat at the
chip level from the netlist, the shift constraints and the SPEF. The kit has
one set of extraction rules, which are nominal, so each SPEF is the one
extraction with its capacitance unit (``*C_UNIT``) scaled as sign-off
scales its own.

What was run
------------

Run seventeenth-pass was made with ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record`` at 4141c2a in the clone of run sixteenth-pass,
whose stages through the ECO passes it kept by their stamps, after four
earlier invocations in the same clone had built the closing stages, as its
record in runs/ lists. Its views were written by the flow's own finish,
views and GDS stages, as the 6_final files of its build folder, and ``make
handoff`` copies them under the names in the table above. We read the
outline, the notch, the SRAMs and the pins above from the final database,
the abstract and the GDS themselves.

The read-back check (``make check-views``) passed every part on these
views: the abstract's 213 pins against the database, the Liberty as a
black box at three corners, each SPEF on the final database, both SDC
files with the netlist, and the GDS's top cell, SRAM masters and notch.
Its fault cases (``make check-views-fault``) were not run on these views.
The finish stage itself reports setup at +0.020 ns and hold at +0.187 ns
at the slow corner, and setup at +1.525 ns and hold at +0.050 ns at the
fast corner, in func mode on its own extraction, as sign-off does. Not run on these views: a chip-level placement and route
against the abstract, a merge of the GDS into a chip, and timing of the
shift mode at the chip level.

Open items
----------

The sign-off verdict of run seventeenth-pass is SIGNOFF PASS, with 28
checks passed, slack, electrical, DRC, LVS, routing, antenna, IR, clocks and
every functional check among them. Setup is +0.020 ns at the slow corner
and hold +0.050 ns at the fast corner in both modes, and recovery and the
2.5 ns reset bound are met. Four of the project's own checks, which
``make signoff`` runs on the final database after the sign-off, fail.

==================  =======  ===========================================================
Check               Result   Figure (run seventeenth-pass)
==================  =======  ===========================================================
check-clock-tree    fail     six registers of ``u_integ`` at 3.014 ns against 3.0 ns,
                             all behind one delay cell of the skew stage
check-reset-paths   fail     -0.052 ns from ``u_mbist_reset.copy`` through two hold
                             delay cells into ``u_flow[0]``'s BIST write enable;
                             ``act_ready``, ``map_ready`` and ``res_valid`` meet
                             their output delays (+0.425 ns at ``res_valid``)
check-utilisation   fail     55.12% over the L against 52% (1,417,201 um2 of cells
                             and 780,223 um2 of SRAMs)
check-antenna       fail     10 nets over 200 times their gate area on the GDS, with
                             the SRAMs' own wires and gates: six into SRAM inputs
                             (up to 238 on Metal2 at ``u_state1``) and four into
                             standard cells at 200.1 to 201.2 (layout rebuilt in
                             run eighteenth-pass)
==================  =======  ===========================================================

The sign-off's antenna check sees of an SRAM only what its LEF states, so
the GDS is judged by ``make check-antenna`` as well. The flow now places an
sg13g2_antennanp beside every SRAM input and every gate that an SRAM output
drives before global routing, 3,407 diodes on the tree stage's placement,
and beside every gate within 20% of a limit after detailed routing, but no
layout made that way has been signed off.

Run nineteenth-pass laid the block out from a clean checkout of 0cef796,
with those diodes, in one ``make signoff``. Its GDS passes the strict
antenna check with no marker, and the own power check passes with every
layer and via within the derated limit on its own solve (Metal1 at 0.818 at
most). The sign-off command fails it: setup -0.527 ns, recovery -0.237 ns
and removal -0.035 ns in func, and port skew 0.636 ns against 0.5 ns at
``u_result.word_held[51]``. The own checks fail on clock insertion
(3.477 ns, 31 registers over 3.0 ns), reset paths (-0.324 ns) and
utilisation (55.98%). The cause of the setup and insertion misses is a
fault of the skew stage, fixed after the run and not yet laid out
(runs/nineteenth_pass.rst).

The sign-off solver's Metal1 rail pieces read 1.083 in run nineteenth-pass
(1.203 in run seventeenth-pass), because it joins each cell's supply pin to
every rail node under the pin through 1 mOhm. That reading stays in
signoff/pending as a fault of the tool; the own solve stands in for it.
