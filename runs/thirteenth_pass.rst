Thirteenth pass: heavy loads from the extraction, and the far compare register
==============================================================================

Run thirteenth-pass is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``
in run twelfth-pass's clone, moved on to de66606. It is the first whole run
of 0843a34, which finds the heavy nets and the reset paths' gates on the
extraction before the ECO's repair, and of de66606, which also buffers the
heavy loads on paths that the extraction puts under the setup margin.
Every stage up to detailed routing, the ECO extraction and the ECO shift
stage was kept by its stamp, so the run repeats run twelfth-pass up to the
first ECO pass.

The run is not an improvement. Sign-off is OPEN on slack alone at
-0.133 ns, against run twelfth-pass's -0.059 ns.

What the ECO did
----------------

The first pass buffered 22 gates on func paths and 3 on reset paths and
ended on its estimate at +0.009 ns. Its routes then took the extraction to
-0.316 ns (TNS -1.8), as in run twelfth-pass. The second pass buffered the
5 heavy loads that the extraction put under the margin, but its repair
stopped on the T3 map's compare register::

    RSZ  final |  0 | 38 | 0 | 0 | 58 | +0.0% | -0.137 | 0.0 | -0.1 | 5 | u_tmap3.bit_mismatch\[19\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

``u_tmap3.bit_mismatch[19]`` compares the macro's data bit 19 in the cycle
of the read. The bit leaves the macro at 7.93 ns through a buf_16 beside
its pin, runs 1,248 um to the compare gates, and a second buf_16 drives
the register 470 um further on::

     3  279.4803  0.0622  0.1424  8.0706 ^ wire44209/X (sg13g2_buf_16)
     1    6.2467  0.1476  0.4445  8.5151 ^ _198845_/Y (sg13g2_nand2b_1)
     1   23.9305  0.1521  0.2022  8.7173 v _198849_/Y (sg13g2_a21oi_2)
     2  281.0010  0.0572  0.1902  8.9075 v place27938/X (sg13g2_buf_16)
                  0.4076  0.2105  9.1181 v u_tmap3.bit_mismatch[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          -0.4612  8.9847   library setup time
                                  -0.1334   slack (VIOLATED)

Both drivers are already the largest buffer, so sizing has nothing left.
About 0.4 ns of the 1.19 ns after the macro is wire (0.21 ns into the
register here, 0.21 ns into the compare gate in run twelfth-pass), and the
0.41 ns slew at the data pin raises the register's setup time from about
0.3 to 0.46 ns. The register's wire carried 0.22 pF in run twelfth-pass,
where the path read -0.04 ns, and 0.28 pF here.

The reset path check improved from -0.491 to -0.148 ns. The first pass
buffered 3 gates on reset paths, which it now finds on the extraction. The
worst reset path now runs from ``u_mbist_reset.copy`` into
``u_state1.sram``'s BIST enable, through a hold delay cell of 0.80 ns.

Scratch replays
---------------

Each replay ran the second ECO pass, the fast corner hold stage and their
extractions in scratch on four threads, and timed the result with the
flow's report.

===============  ==================================  ===============================  ============================
Run              Change                              On the first ECO database of     Final extraction, setup
===============  ==================================  ===============================  ============================
eco-heavy        de66606                             run twelfth-pass                 -0.08 ns at
                                                                                      ``u_interp.lane[1]``
                                                                                      ``.near_step_high[15]``;
                                                                                      T3 bit 19 -0.04 ns; reset
                                                                                      paths -0.159 ns
eco-wide         de66606 and wires of 500 um or      run twelfth-pass                 -0.05 ns, the same endpoint;
                 more from buf_8 or stronger on                                       T3 bit 19 -0.01 ns; reset
                 paths under zero at double width                                     paths -0.187 ns
                 (11 nets)
eco-moved        eco-wide, ten paths an endpoint,    run thirteenth-pass              after the second pass
                 and registers moved to their data                                    -0.57 ns at
                 driver from 300 um when their                                        ``u_mapidx.gain_operand[15]``;
                 outputs had 1 ns of slack (2                                         T3 bit 19 +0.39 ns; T3 bit
                 registers)                                                           21 -0.08 ns
===============  ==================================  ===============================  ============================

In run eco-heavy the integrator's ``exponent_low[14]`` and ``engine_x``
paths left the list of misses. The interpolator lane took their place,
through an o21ai_1 that drives 0.06 to 0.07 pF to a buffer far away. The
extraction had put that gate on none of the first three paths into the
endpoint, only among the first ten, so 16e16c4 reads up to ten paths into
each endpoint.

In run eco-moved the compare register for bit 19, moved 473 um to the
buf_16 that drives it, met setup by 0.39 ns, with a 0.08 ns slew at its
data pin and a setup time of 0.29 ns. The other move, of
``u_mapidx.throttle_low[8]`` by 1,067 um, stretched its clock wire to a
0.60 ns slew and its output net to 0.46 pF, and the multiplier operand
after it fell to -0.57 ns although the outputs had had 1 ns of slack.
16e16c4 therefore moves a register only from 300 to 600 um, only when its
outputs have 2.5 ns of slack for every mm of the move, and reads the paths
under the setup margin, so that compare bits such as bit 21 (-0.08 ns in
run eco-moved) are moved before they fail.

The widened nets routed with 0 markers in both the second pass and the
hold stage, where they are held FIXED with drawn obstructions like the
clock trunks.

Run fourteenth-pass then ran these rules in a whole run, and both the
moves and the wide wires were taken out again after it
(runs/fourteenth_pass.rst).

Flow figures
------------

=================================  ======================  ======================
Figure                             Run twelfth-pass        Run thirteenth-pass
=================================  ======================  ======================
ECO gates buffered, func / reset   11 / 1                  22 / 3
ECO repaired estimate              +0.001 ns               +0.009 ns
Second ECO, extracted              -0.317 ns (TNS -1.8)    -0.316 ns (TNS -1.8)
Second ECO gates buffered          0                       5
Second ECO, repaired estimate      -0.037 ns (TNS -0.04)   -0.137 ns (TNS -0.14)
Fast corner shift hold stage       -0.049 to +0.050 ns     -0.048 to +0.050 ns
Final setup, flow report           -0.059 ns (TNS -0.14)   -0.133 ns (TNS -0.36)
Final hold, slow / fast            +0.204 / +0.050 ns      +0.205 / +0.050 ns
=================================  ======================  ======================

Stage times were 1,646 s for the first ECO pass, 1,178 s for the second,
461 s for the hold stage and 277 s for the views.

Sign-off
--------

::

    OPEN  slack        41 of 42 items passed, 325 s
            fail setup/func/slow_1p08V_125C: -0.13338 ns (at least 0), u_tmap3.sram/A_DOUT[19] to u_tmap3.bit_mismatch[19]$_DFF_P_/D; 3 of 20584 endpoints miss, by 0.3604 ns in all
    PASS  drc          3 of 3 items passed, 3916 s
    SIGNOFF OPEN mvem (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The other misses are ``u_mapidx.ratio_high[23]`` (-0.120 ns) and
``ratio_high[22]`` (-0.107 ns), from ``u_seq.state_word[41]`` through an
inv_8 and a buf_4 that drives 0.30 pF. Every other check passed, with
power at 193.6 mW and 1,441,790 um2 of cells. The slack row of
signoff/pending held run twelfth-pass's figures while the sign-off ran.

The own checks ran in two lanes beside the sign-off: assertions, xprop,
scan, clock tree (clk 2.745 ns, skew 0.761 ns, SRAM pins up to 2.544 ns)
and views pass, utilisation fails at 55.73% and the reset paths at
-0.148 ns. The make
was stopped during its own second round of those checks, to start the next
run in the clone, so check-power-final did not run on this database.
