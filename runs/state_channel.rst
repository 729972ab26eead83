State channel: the read registers at the state banks' pins
==========================================================

Run eighth-pass missed setup by 2.40 ns after routing on S1's read into the
sequencer's state word. We counted the cells between the state banks in
that run's databases::

    3_1_global_place.odb   state channel 784 x 130 um: 301 cells, 6443 um2, density 6.3%
    3_2_detail_place.odb   state channel 784 x 130 um: 0 cells, 0 um2, density 0.0%

The detailed placer treats the channel's partial blockage (30% density) as
a full one, so it moves every cell out of the channel. The state word
register and S1's BIST compare registers ended up below S0, at y 1,742 um
(median), while S1's data pins are at y 2,088 um. S0 had its pins down
(orientation N), so the state word multiplexer took S0's output from below
S0 and S1's output from above it, about 250 um apart with the macro in
between. Run second-pass had already found that S0 with its pins up routes
just as well (0 overflow in its probe), and recommended that arrangement.

Three scratch runs of the flow at 4 threads, each built on the one before,
were taken to global route:

- state-flip: S0 turned pins up (MX). The placer still put the registers
  below S0 (state word median y 1,742 um, S0's compare registers 1,822 um),
  pulled toward their loads, and the state reads stayed the worst paths.
- state-pins: global placement also fixes the registers that the state
  banks' A_DOUT nets reach through at most five gates (64 state word and
  2 x 64 BIST compare registers, 192 in all) at the pins: each bank's
  compare registers in the two rows next to its pins, and the state word
  midway between the banks. The registers are released to the legaliser
  after global placement. Detailed placement still emptied the channel,
  moving the multiplexer gates up to 223 um (one gate to y 2,219 um above
  S1, the next to 1,822 um below S0).
- state-channel: the partial blockage is also removed after global
  placement, so the detailed placer keeps the cells where global placement
  spread them. The channel then holds 1,114 cells (19.7%) after legalising
  and 1,469 (22.2%) after repair, and the largest move in legalising is
  72 um against 223 um.

======================================  =========  ==========  ===========  ==========  =========================
Figure                                  eighth     state-flip  state-pins   state-      Worst path (state-channel)
                                        -pass                               channel
======================================  =========  ==========  ===========  ==========  =========================
Setup after placement repair (ns)       -0.378     -0.312      -0.435       -0.131      u_mapidx.speed_high[22]
Setup after the tree, repaired (ns)     -0.530     -0.587      not run      -0.209      u_integ.boost_high[24]
Hold after the tree, slow / fast (ns)   +0.197 /   +0.145 /    not run      +0.068 /
                                        +0.050     +0.050                   +0.051
Global route overflow                   0          not run     not run      0
Global route wire                       8.74 m     not run     not run      8.76 m
Setup at global route, repaired (ns)    -1.471     not run     not run      -1.120      u_integ.flow_low[6] to
                                        (-52.2)                             (-27.6)     engine_x_high[1]
Hold at global route, slow / fast (ns)  +0.123 /   not run     not run      +0.155 /
                                        -0.011                              +0.032
======================================  =========  ==========  ===========  ==========  =========================

TNS is in parentheses. Run eighth-pass ran at 12 threads, and its placement
repeats exactly at 4 threads (runs/eighth_pass.rst). After the fix no path
from a state bank is among the 160 worst at global route. The worst path is
now inside the integrator, from ``flow_low`` through about 6 ns of adder
logic to ``engine_x_high``, which placement does not change.

The fix is in flow/pin_registers.tcl, flow/global_place.tcl and the
floorplan's S0 orientation, and the specification's Floorplan section says
why. The routed figures come from the next whole run. The other macros' read
registers are not fixed at their pins, since no path from them is among the
worst, and the setting ``PIN_REGISTER_MACROS`` lists the state banks only.

Run pin-all fixed the read registers of twelve SRAMs (all but the flow
tables), 832 registers, in the same way, after run ninth-pass found the map
banks' BIST compare registers among its worst paths. Setup after placement
repair fell to -0.326 ns (TNS -3.0) and after the tree to -0.552 ns (TNS
-7.6), against -0.131 and -0.209 ns with the state banks alone, with the
map index's fraction registers (``u_mapidx.cmap_fx``) now worst. The
setting keeps the state banks only, and the run was stopped at the tree.
