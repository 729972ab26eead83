Trial placement at 7.5 ns
=========================

The first full-size netlist (two solve stages, 14 SRAMs) was taken through
synthesis, the L-shaped floorplan, pins, scan replacement, the power grid,
global and detailed placement and timing repair, with the clock at 7.5 ns
from the start. The outline came out at 2294 x 2344 um with the north-east
quarter (1147 x 1172 um) left to the host-interface block, which gives
3.92 mm2 of core over the L for 52% after the tree and repairs. That is larger
than the plan's 1,950 um box because the netlist has 61,000 logic cells
against the 37,500 of the estimate (see the size record).

Timing in ``func`` at the slow corner, ideal clocks, 5% derates and 0.2 ns
uncertainty:

==========================  =========  ========  =========
Stage                       WNS (ns)   TNS (ns)  Hold (ns)
==========================  =========  ========  =========
detailed placement          -5.352     -357.0    -0.387
timing repair               -1.714     -62.5     -0.214
==========================  =========  ========  =========

Before repair the worst path ran through an unbuffered 16 x 16 multiply in
the integrators (``u_integ.efficiency_operand`` to ``u_integ.power_product``),
with a 2.8 ns slew on one XOR. Repair fixed the slews. After it, the worst
path is::

    Startpoint: u_integ.valid[19]$_DFF_PN0_
    Endpoint: u_integ.gain_product[20]$_DFF_P_
    ...
     2    0.01    0.09    0.13    5.90 ^ _188774_/Y (sg13g2_nand2_2)
     1    0.01    0.05    0.14    6.04 ^ rebuffer52427/X (sg13g2_buf_1)
     ...  (20 single-fanout rebuffer cells)
     1    0.00    0.04    0.11    7.67 ^ rebuffer52412/X (sg13g2_buf_1)
                                 -1.71   slack (VIOLATED)

The path is the integrator's operand select on a shared multiplier, driven
from the valid chain, and it reaches 5.90 ns at the multiplier's last
gate. Repair then strung about 20 single-input buffers onto it, which cost
1.7 ns. Of the 100 worst endpoints reported, 36 are in the solve stages, 20 in the
map index's split products, 29 in the integrator's products and 11 in the
interpolator's lanes, so every multiplier stage sits near the edge of the
period, as the unit syntheses (5.5 to 6.0 ns before placement) foretold.

A second repair run on the same RTL removed the rebuffer chains by name (323
cells) and repaired again:

==========================  =========  ========  =========
Stage                       WNS (ns)   TNS (ns)  Hold (ns)
==========================  =========  ========  =========
repair, chains removed      -1.193     -53.5     -0.295
==========================  =========  ========  =========

Its worst paths are all 16 x 16 multiplies whose final adder maps as a ripple
of nand gates (about 2 ns)::

    u_integ.exponent_select         -> u_integ.exponent_product[30]             -1.19
    u_solve[1].u_stage.out_valid    -> u_integ.boost_product[32]                -1.12
    u_solve[0].u_stage.valid[3]     -> u_solve[0].u_stage.second_product[29]    -1.04
    u_solve[1].u_stage.valid[5]     -> u_solve[1].u_stage.first_product[27]     -1.03

Utilisation over the L after this repair is 53.1%, over the 52% target
before the clock tree, because timing-driven placement and repair added
about 21% of cell area.

Diagnosis and next fix:

- The rebuffer chains are now removed in the repair stage (run trial-2).
- Map the multipliers' final adders as parallel-prefix adders, or split the
  products, so that a multiply fits the stage with its operand select.
- Drive the integrator's operand selects from their own select registers
  instead of the heavily loaded valid chain, as was done for three of the
  seven multipliers.
- The 5% mark (-0.375 ns) was not reached in either run.

Not run: clock tree, routing, hold repair, the whole sign-off. The figures
rest on ideal clocks and placement parasitics, so they are estimates.
