Fourteenth pass: far registers moved in both ECO passes
=======================================================

Run fourteenth-pass is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``
in the same clone, moved on to 16e16c4. That commit adds three rules to the
ECO, each from a scratch replay in runs/thirteenth_pass.rst:

- a register on a path under the setup margin whose data driver is 300 to
  600 um away moves beside that driver, when its outputs have 2.5 ns of
  slack for every mm of the move;
- a wire of 500 um or more from a buf_8 or stronger cell on a path under
  zero is routed again at double width on Metal2 to Metal5;
- heavy loads are looked for on up to ten paths into each endpoint.

Stages up to detailed routing were kept by their stamps. The ECO
extraction and shift stage ran again, because the ECO section of the
settings had changed, and gave the same results.

The run failed: the moves in the first pass left setup at -1.3 ns after
routing, and the second pass could not recover it.

What happened
-------------

The first pass moved 28 registers and kept 7 whose outputs lacked the
slack, buffered 26 gates on func paths and 3 on reset paths, and widened
19 nets. Its estimate ended at +0.005 ns, and its extraction read
-1.304 ns (TNS -10.3), against -0.316 ns in run thirteenth-pass. The worst
paths start at moved registers. After the second pass, the worst is
``u_integ.reciprocal_low[7]``, moved 575 um in the first pass::

     7    0.54    0.29    0.25    2.67 ^ clkbuf_leaf_548_integ_clk/X (sg13g2_buf_8)
                  1.00    0.51    3.18 ^ u_integ.reciprocal_low[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     3    0.55    1.73    1.55    4.73 ^ u_integ.reciprocal_low[7]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2    0.01    0.41    1.12    5.84 v _148364_/Y (sg13g2_nand2_1)

Its clock leaf now carries 0.54 pF, so its clock pin sees 0.51 ns of wire
and a 1.0 ns slew, and its output net carries 0.55 pF. The move was judged
on the outputs' slack at the old place, and the repair's estimates showed
none of this either. Why the placement estimates of the stretched leaf and
output nets fell so far short of their routes was not found. In scratch,
``est::estimate_parasitic_net`` changed a moved net's load but not the
timer's delays: the T3 compare register read -0.14 ns before and after its
nets were estimated again, and +0.31 ns after ``sta::delays_invalid``. So
in 16e16c4 the path searches after the moves (heavy loads, reset paths and
wide wires) used the delays of the old places.

The second pass moved 4 more registers, widened 6 nets and buffered 11
gates, and its estimate ended at +0.021 ns. Its extraction read -1.34 ns at
``u_integ.new_inverse_boost[12]``, behind the register above. The hold
stage went from -0.172 to +0.051 ns and changed 16 nets.

Every route ended with 0 markers, 0 unrouted and 0 open nets. The hold
stage held 30 nets FIXED, the 2 clock trunks and 28 nets with the wide
rule, with 2,425 segments drawn as obstructions.

What changed after the run
--------------------------

34acfee recomputed every delay after the ECO's estimates, took back a move
that left a register's outputs under the margin, and moved registers in the
second pass only. The sign-off below then showed that the second pass's
moves and the widened nets fail checks that no estimate foresees, so
bf9e9f6 takes both rules out again. Reading ten paths into each endpoint
and recomputing the delays stay. The flow of bf9e9f6 has had no whole run.
A replay of its ECO from this run's ECO shift database was started in
scratch on eight threads (run eco-recomputed). Its first pass buffered 28
gates on func paths and 3 on reset paths, ended at +0.009 ns on its
estimate, and routed with 0 markers and 0 open nets. Its extraction read
-0.30 ns at ``u_mapidx.throttle_high[18]``, against -0.316 ns after run
thirteenth-pass's first pass, so recomputing the delays did not change the
first pass's outcome. The second pass had not finished when this record
was written.

Stage times
-----------

==========================  =========
Stage                       Seconds
==========================  =========
ECO extraction              106
ECO shift stage             227
ECO                         2,781
Second ECO extraction       105
Second ECO                  2,168
Hold extraction             97
Fast corner hold            826
==========================  =========

The second pass and the hold stage ran beside scratch replays, so their
times are longer than a run alone.

Flow figures
------------

=================================  ======================  ======================
Figure                             Run thirteenth-pass     Run fourteenth-pass
=================================  ======================  ======================
Registers moved, first / second    not run                 28 / 4
Nets widened, first / second       not run                 19 / 6
ECO gates buffered, func / reset   22 / 3                  26 / 3
ECO repaired estimate              +0.009 ns               +0.005 ns
Second ECO, extracted              -0.316 ns (TNS -1.8)    -1.304 ns (TNS -10.3)
Second ECO, repaired estimate      -0.137 ns               +0.021 ns
After the second ECO, extracted    not measured            -1.34 ns
Fast corner shift hold stage       -0.048 to +0.050 ns     -0.172 to +0.051 ns
Final setup, flow report           -0.133 ns (TNS -0.36)   -1.340 ns (TNS -31.4)
Final hold, slow / fast            +0.205 / +0.050 ns      +0.201 / +0.051 ns
=================================  ======================  ======================

Sign-off
--------

::

    FAIL  electrical   11 of 19 items passed, 389 s
            fail slew/func/slow_1p08V_125C: 62 pins over; worst u_integ.reciprocal_high[21]$_DFF_P_/SCE 4.009 ns (at most 2.507), u_integ.throttle_flow[49]$_DFFE_PP_/SCE 3.9 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_integ.reciprocal_high[19]$_DFF_P_/Q 556.1 fF (at most 300), hold49176/X 554.1 fF (at most 300)
    OPEN  slack        41 of 42 items passed, 414 s
            fail setup/func/slow_1p08V_125C: -1.3401 ns (at least 0), u_integ.reciprocal_low[7]$_DFF_P_/Q to u_integ.new_inverse_boost[12]$_SDFF_PP1_/D; 62 of 20584 endpoints miss, by 31.34 ns in all
    FAIL  clocks       14 of 16 items passed, 658 s
            fail slew/func/typ_1p20V_25C: 996.29 ps (at most 150), u_integ.reciprocal_high[21]$_DFF_P_/CLK; 7 of 9562 pins over
    FAIL  routing      5 of 6 items passed, 873 s
            fail rules/Metal_Spacing/Metal1: 1 in build/signoff-full/routing/violations.txt: net26083 and net33460 at 441.058 908.222 um
    FAIL  drc          3 of 4 items passed, 3978 s
            fail rule/M1.b: 1 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (441.06, 908.22) in mvem
    SIGNOFF FAIL mvem (not signed off): 23 passed; failed: routing, drc, clocks, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``u_integ.reciprocal_high[19]`` and ``[21]`` were moved in the second pass.
Their scan enable, clock and output nets were stretched across the
integrator, and the ECO's repair of slew and load, working on placement
estimates, left them over their limits. Both nets of the routing error
carry the wide rule, and the router's checker holds such nets to the LEF's
spacing. The DRC error is the same place, so the error is real. Hold
passed in both modes, and LVS and every other check passed as before.

The own checks ran beside the sign-off: assertions, xprop and scan pass,
and utilisation (55.75%), the reset paths (-0.152 ns) and the clock tree
fail. The clock tree's latest register is ``u_integ.reciprocal_low[7]``,
moved in the first pass, at 3.179 ns against the 3.0 ns limit, and the
skew is 1.190 ns.
