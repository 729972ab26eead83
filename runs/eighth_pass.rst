Eighth pass: the release run
============================

Run eighth-pass is the release run of commit 6c5aad6: the carry-save solve
product, the result FIFO change, the ECO without rebuffering and the macro
channels of runs/channel_congestion.rst. It ran as ``make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean clone, with the build
outside the checkout. Its placement repair and tree repeat run chan6's
figures exactly (4 threads there, 12 here).

Stage times
-----------

=====================  =========
Stage                  Seconds
=====================  =========
Synthesis              90
Floorplan to grid      47
Global placement       411
Detailed placement     60
Placement repair       197
Clock tree             313
Shift hold             147
Global route           3,067
Detailed route         3,349
ECO extraction         69
ECO shift stage        96
=====================  =========

The global route stage ran beside a 4-thread ECO replay for most of its
time, which is part of why it took twice run seventh-pass's time.

Placement to global route
-------------------------

=================================  ======================  ======================
Figure                             Run seventh-pass        Run eighth-pass
=================================  ======================  ======================
Setup after placement repair       -0.676 ns (TNS -21.1)   -0.378 ns (TNS -4.6)
Setup after the tree               -0.895 ns (TNS -9.8)    -0.530 ns (TNS -1.3)
Hold after the tree, slow / fast   +0.183 / +0.050 ns      +0.197 / +0.050 ns
Clock latency after the tree, slow clk 1.56 to 2.46 ns     clk 1.72 to 2.35 ns
Global route overflow              0, wire 9.16 m          0, wire 8.74 m
Setup at global route, repaired    -1.482 ns (TNS -385.6)  -1.471 ns (TNS -52.2)
Hold at global route, slow / fast  +0.166 / 0.000 ns       +0.123 / -0.011 ns
=================================  ======================  ======================

The electrical repair at global route found 1,249 slew and 75 capacitance
violations and inserted 967 buffers. The worst path at global route is S1's
read into the sequencer's state word register::

    u_state1.sram/A_CLK                 2.62 ns (late leaf and far-sink buffer)
    u_state1.sram/A_DOUT[28]     5.71   8.34
    wire47006/X (buf_1)          0.75   9.09
    wire47005/X (buf_16)         0.35   9.44
    _219220_/Y (nand2_2)         0.65  10.09
    wire46554/X (buf_16)         0.34  10.43
    u_seq.state_word[28]/D              10.66   slack -1.47

S1's own BIST compare registers (``u_state1.bit_mismatch``) come next. The
30% blockage over the state channel kept the placer from putting these
registers at S1's pins, which face the channel, so the read data crosses the
channel before its first register. Run chan7 (worktree build of this commit's
successor, 3 threads) left a 40 um band along S1's pins outside the
blockage. The placer then put 884 cells (15.8%) in the channel, and global
routing ended with 4,733 overflow (30 at most in a gcell, 9.85 m of wire),
over and beside both state banks (x 0 to 700 um, y 1,800 to 2,150 um). Its
cause was not traced, and the band was not kept.

Detailed route and ECO
----------------------

Detailed routing ended with 0 markers, 0 antenna nets, 0 unrouted and 0 open
nets. On the extracted wires the worst path is the same S1 read, now 2.40 ns
short, because S1's clock pin is reached at 3.11 ns and its data output drives
0.27 pF (5.89 ns from the clock)::

    clkbuf_leaf_238_clk_regs/X (buf_8)         0.56   2.96
    u_state1.sram/A_CLK                               3.11
    u_state1.sram/A_DOUT[28]     0.27 pF       5.89   9.00
    wire47006/X (buf_1)                        0.90   9.90
    _219220_/Y (nand2_2)                       0.81  11.09
    u_seq.state_word[28]/D                            11.89   slack -2.40

The ECO's shift stage repaired shift hold (-0.162 / -0.128 ns slow / fast to
+0.130 / +0.051 ns). Its func stage found 31 slew, 21 fanout and 76
capacitance violations on the extracted wires (101 buffers), sized 231 cells
up and swapped pins on 76 for setup, and left 639 nets changed and 1,792 to
route.

=================================  ======================  ======================
Figure                             Run seventh-pass        Run eighth-pass
=================================  ======================  ======================
Detailed route                     0 markers, 3,431 s      0 markers, 3,349 s
Setup routed, extracted            -1.806 ns (TNS -219.0)  -2.403 ns (TNS -70.0)
Hold routed, shift, slow / fast    -0.003 / -0.108 ns      -0.162 / -0.128 ns
ECO repaired estimate              -1.384 ns               -1.429 ns (TNS -47.7)
Final setup (sign-off)             -1.866 ns (TNS -129.1)  not reached
=================================  ======================  ======================

The ECO's first route found 34 antenna nets. Its repair inserted 54
diodes, and the route that followed still had 39 violations in its 19th
iteration when the working session ended, and the run stopped there. It has no final
database, GDS, views or sign-off, and none of the own checks ran on it.

What follows
------------

- The S1 read needs its registers at S1's pins and an earlier clock to S1.
  A band without the blockage (run chan7) congested the north arm, so the
  next attempt places the state word and BIST compare registers by script
  along S1's pin edge before global placement, or narrows the band.
- The release run (whole sign-off with --record, then the release run of the
  command) starts at the beginning of a working session, since the flow takes
  about 3 h at 12 threads and the sign-off another hour.

Run eighth-rerun
----------------

Run eighth-rerun repeated the run from a clean clone of 9d060e5 (the same
flow with the ECO's scan enable repair), ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record``. Every stage through detailed routing gave run
eighth-pass's figures again (global route -1.471 ns, detailed route 3,447 s).
The ECO's shift stage repaired shift hold to +0.130 / +0.051 ns (slow /
fast). The func stage then stopped inside its second electrical repair::

    [ERROR GRT-0183] Net u_seq.state1_read_data\[29\]: heap underflow during 3D maze routing.
    Error: eco.tcl, 33 GRT-0183

The repair estimates the nets that it changes from global routes, so the
router reroutes them incrementally while the repair runs, and its 3D maze
aborted on one of them. The stage repeated the error at 4 threads on a copy
of the run's shift database. With placement estimates for the changed nets
the repair passed, but the incremental route after legalisation then aborted
the same way on another net (``_014381_``). The ECO (d097f38) now takes
placement estimates while it repairs, and where the incremental route aborts
it routes the whole block globally again, whose guides only the nets without
a wire use. On the same copy it then reached detailed routing, with 673 nets
changed, 2,148 to route and a setup estimate of -1.799 ns, and the first
route ended with 0 violations. The antenna repair then inserted 118 diodes
on 59 nets, and the route after it had 81,744 violations at 30% of its first
pass after 71 minutes, so the copy was stopped. The fallback therefore
passes the heap underflow but not the antenna loop that follows it, which
still needs work. Run ninth-pass did not need the fallback, since its
incremental route did not abort. Run eighth-rerun was not continued,
because its floorplan was already replaced (runs/state_channel.rst).
