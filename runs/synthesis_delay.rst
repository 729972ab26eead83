Synthesis for delay, a fixed outline and port buffers
=====================================================

These runs take the frozen RTL (8fe54dd) from synthesis to the repair
stage with the flow of this branch, in scratch builds at 2 threads each.
Figures come from placement parasitics with ideal clocks at the slow
corner, so they are estimates. Nothing was taken through the clock tree,
routing or the whole sign-off.

Outline
-------

The specification's limits now hold the outline as a goal (die area at
most 5,470,000 um2), so the die no longer follows a growth estimate. The
floorplan takes ``DIE_WIDTH`` and ``DIE_HEIGHT`` from the flow settings.
Run fourth-pass's final database needs 2336.60 x 2340.97 um for 52% over
the L. Each half of the die must hold whole sites (0.48 um) and rows
(3.78 um) after its margin, so the width steps by 0.96 um and the height
by 7.56 um. The height is snapped down to 2336.04 um and the width up to
2341.44 um, which gives 5,469,697 um2. The notch, margins, macro rows,
pins and taps are still derived from the die, and the stage stops if the
die is off the grid or too small for the macro rows.

========================  ====================  ====================
Figure                    Run fourth-pass       This branch
========================  ====================  ====================
Die (um)                  2376.96 x 2381.40     2341.44 x 2336.04
Die area (um2)            5,660,493             5,469,697
L core (um2)              4,127,898             3,986,807
Notch from (um)           1188.48, 1190.70      1170.72, 1168.02
========================  ====================  ====================

The taps moved with the outline, so the IR sources in the sign-off
configuration were updated. ``make check-sources`` passes on the new grid
(10 taps), and ``make check-sources-fault`` still catches a source moved by
one micron.

Utilisation over the L is now a result. On run synth-area's repaired
placement ``scripts/check_utilisation.tcl`` reports::

    die 2341.44 x 2336.04 um, notch from (1170.72, 1168.02), L core 3986807 um2
    cells 83022, 1223713 um2; macros 14, 780223 um2
    utilisation over the L 50.26% (target 52%)
    check_utilisation: PASS

Run fourth-pass's final database holds 1,292,996 um2 of cells, 5.7% more
than this repair stage, and at that area the new L would be 52.0% full.
That is the figure to watch once the pipelined RTL lands, since the die no
longer grows with it.

Port buffers
------------

The floorplan strips ABC's buffers, and nothing buffered the ports again,
so the sign-off's electrical check found 132 ports that meet logic with no
buffer in run fourth-pass (194 in run fifth-pass). The floorplan now runs
``buffer_ports`` after the removal::

    [INFO RSZ-0026] Removed 70015 buffers.
    [INFO RSZ-0027] Inserted 123 sg13g2_buf_4 input buffers.
    [INFO RSZ-0028] Inserted 64 sg13g2_buf_4 output buffers.

``buffer_ports`` passes over the clocks, over inputs held by case analysis
and over ports that drive nothing yet. ``test_mode`` is freed from its case
analysis for the command. ``scan_en`` and the scan inputs drive nothing
until the chains are stitched after global placement, so the stitch gives
each its own buffer, and each scan output gets one after its AND gate with
``test_mode``. The repair stage's electrical repair, which builds the trees
of ``scan_en`` and ``test_mode`` with their case analysis lifted, now builds
them behind those buffers.

Repair removes buffers that it judges useless (buffer removal in
``repair_timing``, ``remove_buffers`` without names), and every such removal
passes over a cell marked don't-touch. The mark is stored in the database,
so the repair stage marks each port buffer once and every later stage (the
clock tree, global route and the ECO) keeps it. The mark is set at repair
and not at the floorplan, because ``global_connect`` also passes over a
don't-touch cell and left the supply pins of all 187 buffers open at the
grid stage. The removal of rebuffer chains goes by name and does not meet a
port buffer. The mark also stops repair from sizing a port buffer, so each
is a ``sg13g2_buf_4``.

Repair, global route and the ECO now stop on a port that meets anything but
one buffer. On run synth-area's repair stage::

    port buffers: 204 ports buffered, 5 tied, 0 bare

The five tied ports are ``res_data[48]`` to ``res_data[52]``, which the RTL
holds at 0, and the two clocks are left to the tree. All 204 port buffers
carry the don't-touch mark in the saved database. ``check_floorplan.tcl``
passes on the placed and the repaired database of run synth-area, and
judges the fixed outline and the port buffers, and its fault script catches
a widened die and a port whose buffer was removed, beside the earlier four
faults (7 caught, 0 missed). The flow's own fault script has a case for a
bare port too, which the repair stage's check catches.

The sign-off's ``port_buffers`` item could not be shown on a placed
database. ``signoff run --early`` runs only lock, sdc, constrained,
exceptions and the tap rule, and it passed (3 passed, placement and lock
not applicable). An electrical run on a copy of the configuration that
names the repaired database stopped in extraction ("extraction found no
routed net"). The item is therefore still open until a routed run.

Synthesis
---------

The block misses setup by about a third of the period after routing, on
the interpolator lanes and the integrator's products. The synthesis
scripts were read before anything was changed:

- Every ``$lcu`` (the carry chain of each add, and of the final add that
  Yosys's Booth pass leaves as an ``$alu``) is already mapped to a
  Kogge-Stone tree, because ORFS adds ``lcu_kogge_stone.v`` to the fine
  techmap when ``SYNTH_OPERATIONS_ARGS`` is unset.
- ``ABC_AREA = 1`` selects ORFS's script ``strash; dch; map -B 0.9;
  topo; stime -c; buffer -c; upsize -c; dnsize -c``. Its ``map`` is ABC's
  delay-driven library mapper with area recovery. ``ABC_AREA = 0`` selects
  the ``&nf`` script with five rounds of ``&syn2``, ``&if`` and
  ``&synch2``.
- ``ABC_CLOCK_PERIOD_IN_PS`` reaches ``abc`` as ``-D 7500``, but Yosys puts
  that value only into the string ``{D}`` of its own default scripts, and
  neither ORFS script holds it, so the period does not steer the mapping.
- ``SYNTH_WRAPPED_OPERATORS`` and ``SWAP_ARITH_OPERATORS`` need
  ``OPENROAD_HIERARCHICAL``, and the project's stages read one flat level,
  so they were not tried. The kit has no full-adder cell for
  ``ADDER_MAP_FILE``.

Three syntheses of the frozen RTL were taken through the repair stage,
each in one run. Run synth-area has the committed settings, run synth-speed
sets ``ABC_AREA = 0`` and run synth-noabc adds ``-noabc`` to the Booth
option, so that Yosys's own generic ABC pass no longer maps the logic
before ORFS's mapping.

Logic cells count the synthesised netlist without ABC's buffers and the
tie cells (``scripts/synth_size.py``). Slack before repair is the first row
of ``repair_timing``, after the electrical repair. Slack after repair is the
flow's own report of the 3_3_repair database (``make place``).

======================================  ============  ============  ============
Figure                                  synth-area    synth-speed   synth-noabc
======================================  ============  ============  ============
Logic cells after synthesis             62,038        63,883        64,941
Logic area after synthesis (um2)        928,117       1,020,816     976,982
Setup WNS before timing repair (ns)     -1.621        -2.052        -1.868
Endpoints failing before repair         143           821           427
Setup WNS after repair (ns)             -0.604        -1.393        -1.068
Setup TNS after repair (ns)             -1.463        -106.257      -4.650
Hold, slow / fast (ns)                  -0.227/-0.087 -0.167/-0.066 -0.258/-0.126
Cells after repair                      83,022        96,775        85,572
Cell area after repair (um2)            1,223,713     1,434,530     1,268,917
Utilisation over the L after repair     50.26%        55.55%        51.40%
Repair stage time at 2 threads          726 s         3,320 s       877 s
======================================  ============  ============  ============

The timing repair of run synth-area, first and last rows of the stage's log::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.621 |      -29.3 |      -54.3 |    143 | u_tmap1.byte_mismatch\[0\]$_DFF_P_/D
        final |      80 |       3 |      183 |      0 |    17 |    +0.0% |   -0.593 |       -6.1 |       -1.0 |      2 | u_tmap1.byte_mismatch\[0\]$_DFF_P_/D

and of run synth-speed::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.052 |     -494.3 |     -330.3 |    821 | u_integ.engine_product\[31\]$_DFF_P_/D
        final |     681 |     854 |     1083 |      0 |   772 |    +0.2% |   -1.317 |     -256.0 |      -87.1 |    199 | u_integ.engine_product\[31\]$_DFF_P_/D

The worst endpoints of run synth-area after repair::

    u_tmap1.byte_mismatch[0]               -0.60   (SRAM read into the BIST compare)
    u_integ.reciprocal_product[30]         -0.46
    u_interp.lane[1].far_high[15]          -0.05
    u_interp.lane[0].far_high[23]          -0.04

The speed script gives 3% more logic cells and 10% more logic area, and
after placement it is worse on every count: 821 failing endpoints against
143 before repair, and -1.393 ns (TNS -106.3 ns) against -0.604 ns (TNS
-1.5 ns) after it, with about 13,750 more cells and 5.3 points more of the L.
Its worst paths are the integrator's engine product and the interpolator's
near-line lanes. Skipping Yosys's generic ABC pass is worse as well
(-1.068 ns). This agrees with run booth's unit synthesis, where the speed
script lost 1.6 ns of slack. ABC's ``map`` already maps for delay, and the
adders already have their parallel-prefix structure, so the flow keeps
``ABC_AREA = 1`` with Booth recoding. The Kogge-Stone map is now named in
the flow settings (``SYNTH_OPERATIONS_ARGS``) rather than left to ORFS's
default, and a synthesis with it gave the same netlist, byte for byte, as
run synth-area's.

The worst path of run synth-area is not the interpolator any more. It
runs from ``u_tmap1``'s read data (5.29 ns at the slow corner) through the
BIST compare into ``byte_mismatch[0]``, with a 0.14 pF wire behind an
``a21oi_2``. The compare logic sits away from the SRAM on the smaller
outline. The remaining interpolator and integrator endpoints are within
0.05 ns, except ``u_integ.reciprocal_product[30]`` at -0.46 ns.

What was not run
----------------

- No run went through the clock tree, routing or the whole sign-off, so
  the sign-off's ``port_buffers`` item and the final utilisation on the new
  outline are still to be seen.
- The don't-touch mark was seen only in the repair stage's database. Its
  effect on the clock tree, global route and the ECO is reasoned from the
  resizer's removal rules, and those stages now stop on a bare port.
- ``make ci`` was not run as a whole. The floorplan check and its faults,
  the source check and its fault, the utilisation check and its faults and
  the flow's fault script (5 caught, 0 missed) were run one at a time on
  run synth-area's databases.
- The worst path of run synth-area, into the BIST compare of ``u_tmap1``,
  is new on this outline and was not looked at further.
