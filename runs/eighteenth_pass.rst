Eighteenth pass: antenna diodes at the SRAMs
============================================

Run eighteenth-pass rebuilt run seventeenth-pass from a clean clone of
df98cb2 on a new machine, measured its GDS with a strict copy of the kit's
antenna deck, and tried two ways of putting diodes at the SRAMs. All of it
ran at 14 threads in one clone and build folder, and every stage up to the
shift hold pass was kept by its stamp from one make invocation to the next.

The rebuild repeats run seventeenth-pass. Global route read -0.769 ns (TNS
-28.2) as in run fifteenth-pass, the func hold pass read -0.043 ns (TNS
-0.10) on its extracted input with 7 leaves delayed, and the final report
read +0.020 ns of setup and +0.187 / +0.050 ns of hold. Stage times were
shorter on this machine: global route 962 s, detailed route 1,990 s, the
first ECO pass 2,054 s, the skew stage 1,367 s, and 10,656 s from
synthesis to the shift hold pass.

The installed stream-out now counts each empty cell of the merged layout as
an error, and the kit's SRAM layouts hold four empty BITKIT cells, so the
GDS stage would have failed. 1f014d0 names them in GDS_ALLOW_EMPTY.

Antennas on the GDS
-------------------

The sign-off's antenna check runs check_antennas, which sees of an SRAM
only what its LEF states. ``make check-antenna`` (332f3ce) runs the kit's
antenna deck on the GDS, in a copy made at run time that counts a layer's
metal only while no diode or driver has joined the gate through that layer
and those below. Its fault case, ``make check-antenna-fault``, builds three
small layouts (an inverter with 150 um2 of Metal2 on its input, bare, with
a diode joined on Metal1 and with one joined only through Metal3). The
copy fails the first and last and passes the second. The kit's own deck
passes the last.

On run seventeenth-pass's layout (the shift hold pass's database streamed
in a session of its own, with the final stage's steps) the check took 16
minutes at 2 threads and found 10 nets::

    check_antenna: FAIL, 102 markers on 10 nets
      Ant.b_Metal2       ratio    238  2 gates  at (379.61, 2129.05)  in RM_IHPSG13_1P_256x64_c2_bm_bist
      Ant.b_Metal2       ratio    226  2 gates  at (1393.77, 312.15)  in RM_IHPSG13_1P_256x32_c2_bm_bist ...
      Ant.b_Metal4       ratio    224  2 gates  at (1395.30, 1054.67)  in RM_IHPSG13_1P_256x32_c2_bm_bist
      Ant.b_Metal2       ratio    200  2 gates  at (471.10, 345.75)  in RM_IHPSG13_1P_256x32_c2_bm_bist
      Ant.b_Metal4       ratio    204  2 gates  at (572.26, 1014.81)  in RM_IHPSG13_1P_256x32_c2_bm_bist
      Ant.b_Metal2       ratio    203  2 gates  at (1077.50, 343.94)  in RM_IHPSG13_1P_256x32_c2_bm_bist
      Ant.b_Metal4       ratio    201  2 gates  at (660.81, 447.26)  in sg13g2_sdfrbpq_1
      Ant.b_Metal3       ratio    201  2 gates  at (1329.80, 827.02)  in sg13g2_dlygate4sd3_1
      Ant.b_Metal5       ratio    200  4 gates  at (493.60, 1619.00)  in ... sg13g2_a21oi_2
      Ant.b_Metal4       ratio    200  2 gates  at (399.02, 1450.46)  in sg13g2_o21ai_1

Six nets end at SRAM gates: ``u_state1``'s (238 on Metal2), ``u_tmap2``'s
(226 on Metal2) and ``u_flow[1]``'s (224 on Metal4) over the limit by 12%
or more, three others at 200 to 204. Four end at standard cells at 200.1 to
201.2. On those four, check_antennas reads just under the limit: on
``map_write_data[16]`` it gives 196.65 at ``hold46866/A`` on Metal3, where
the deck gives 200.52, the difference being the pin's own Metal1 (3.87).

Diodes on the routed block
--------------------------

The first fix was an ECO stage after the shift hold pass (332f3ce,
bb9d2f3). It put an sg13g2_antennanp beside every SRAM input (2,412), every
gate that an SRAM output drives (978) and every gate that check_antennas
put within 20% of a limit (299), legalised them with the other cells
locked, and routed the 2,658 nets that changed. A diode landed up to 75 um
from its pin, 1,280 more than 30 um away, because the rows below the SRAM
pins are full. The route ended with 0 markers, 0 antenna nets and 0 open
nets in 1,364 s.

A trial of the same stage without the near-limit diodes on this run's
detailed route (2 threads, streamed by hand) left only the four
standard-cell nets above, at 200.1 to 201.2. Every SRAM net passed.

On the closed block the reroute broke timing. The final report read::

    slow  setup worst slack   -1.468 ns, TNS   -39.929 ns
    fast  hold  worst slack   -0.138 ns, TNS    -1.599 ns

against +0.020 ns and +0.050 ns before it, with 133 slew, 79 fanout and 22
capacitance misses. Rerouted nets carried up to 0.64 pF (``place31043/X``,
4.01 ns of slew), SRAM data pins saw up to 2.55 ns of slew against their
0.6 ns limit, and a buffer that drove eight SRAM pins now drove 16 pins.
Total wire grew from 6.782 to 6.956 m. The diode adds 1.1 fF, so the
misses come from the new routes and the added loads, which no repair pass
followed. Its sign-off was stopped at the start, since the flow's own
report had already failed. The strict check on its GDS took 16 minutes at
4 threads and found no marker in any of the deck's 31 rules::

    check_antenna: PASS, no marker in 31 rules

So the diodes cure every net that failed, the four near-limit nets among
them, but rerouting them on the closed block does not hold timing.

A first sign-off at bb9d2f3 judged a layout without the diodes, because the
final stage still read the shift hold pass's database (77358da reads the
diode stage's). It passed every check that it reached before it was
stopped, slack (42 of 42), electrical, routing and LVS among them, as in
run seventeenth-pass.

Diodes before global routing
----------------------------

a6f8b6f moves the diodes into a stage of their own, 4_3_diodes, between
the shift hold stage and global routing, as the flow notes of the sign-off
command advise for IHP. Global routing, the ECO passes and the closing
passes then route, buffer and time the nets with their diodes, and the
fanout limit is repaired with them. The near-limit diodes need routed wires,
so 877b686 puts them in at the end of the detailed route stage, which then
routes the changed nets again.

On the tree stage's placement the stage adds 2,412 diodes at SRAM inputs
and 995 at gates that SRAMs drive, 1,010 of them more than 30 um from their
pin, in 29 s. Global routing then took 1,357 s, with no overflow and
8.68 m of wire (8.63 m without the diodes). Its repair found 95 fanout and
74 capacitance misses and inserted 1,054 buffers, and it ended worse than
without the diodes:

=============================  ======================  ======================
Global route, after repair     Without diodes          Diodes before routing
=============================  ======================  ======================
Setup, slow                    -0.769 ns (TNS -28.2)   -0.913 ns (TNS -56.5)
Hold, slow                     +0.098 ns               -0.138 ns (TNS -0.21)
Hold, fast                     -0.041 ns (TNS -0.12)   -0.282 ns (TNS -2.50)
=============================  ======================  ======================

A trial of the near-limit step alone on this run's first detailed route
(3 threads, streamed by hand) put in 310 diodes and routed 277 nets again,
with 0 markers and 0 open nets. The strict check then passed all four
standard-cell nets and found four SRAM nets, which only the SRAM diodes
guard::

    check_antenna: FAIL, 44 markers on 4 nets
      Ant.b_Metal2       ratio    226  2 gates  at (1393.77, 312.15)  in RM_IHPSG13_1P_256x32_c2_bm_bist ...
      Ant.b_Metal4       ratio    224  2 gates  at (1395.30, 1052.86)  in RM_IHPSG13_1P_256x32_c2_bm_bist
      Ant.b_Metal2       ratio    203  2 gates  at (1077.50, 343.94)  in RM_IHPSG13_1P_256x32_c2_bm_bist
      Ant.b_Metal2       ratio    200  2 gates  at (471.10, 343.94)  in RM_IHPSG13_1P_256x32_c2_bm_bist

The ECO and closing passes repair from there. The run went on in the same
clone from the detailed route of 877b686, which took 2,634 s, put in 305
near-limit diodes, routed 266 nets again and ended with 0 router markers,
0 antenna nets and 0 open nets. The first ECO pass had just started when
this record was written, so no routed timing of this flow is known.

What was not run
----------------

- The ECO and closing passes, the sign-off and the own checks on a layout
  with diodes placed before global routing.
- A repair pass after the diode ECO. The ECO was dropped instead.
