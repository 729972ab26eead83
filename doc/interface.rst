Cubeb-MVEM interface
====================

This document gives what is seen at the ports of ``mvem`` and in its register
ring, fully enough to verify from. The function behind it is in the
specification.

Ports
-----

=================  ====  =====  ========  ========  ===========================================
Port               Dir   Width  Clock     In reset  Use
=================  ====  =====  ========  ========  ===========================================
clk                in    1      -         -         core clock, 7.5 ns
rst_n              in    1      async     -         core reset, active low
step_tick          in    1      clk       ignored   one tick at each edge at which it is high
act_valid          in    1      clk       -         actuator word valid
act_data           in    64     clk       -         actuator word
act_ready          out   1      clk       0         actuator word taken when valid and ready
map_valid          in    1      clk       -         map-load word valid
map_data           in    48     clk       -         map-load word
map_ready          out   1      clk       0         map-load word taken when valid and ready
res_valid          out   1      clk       0         result word valid
res_data           out   64     clk       kept      result word
res_ready          in    1      clk       -         result word taken when valid and ready
ring_clk           in    1      -         -         register ring clock, 50 ns
ring_rst_n         in    1      async     -         ring reset, active low
ring_sdi           in    1      ring_clk  -         ring serial data in
ring_shift         in    1      ring_clk  ignored   shift the ring one bit
ring_capture       in    1      ring_clk  ignored   load the status snapshot into the ring
ring_update        in    1      ring_clk  ignored   copy the ring into the configuration
ring_sdo           out   1      ring_clk  0         ring serial data out (bit 0 of the ring)
ring_busy          out   1      ring_clk  1         a handshake or ring reset is under way
test_mode          in    1      static    -         scan and reset bypass; 0 in normal use
scan_en            in    1      clk       -         scan shift enable
scan_in            in    8      clk       -         scan chain inputs (chain 7 on ring_clk)
scan_out           out   8      clk       -         scan chain outputs, 0 when test_mode is 0
=================  ====  =====  ========  ========  ===========================================

The In reset column of a ``clk`` port holds during a core reset and that of
a ``ring_clk`` port during a ring reset, from the edges given under Resets.
``res_data`` has no reset and keeps the last word presented.

Every stream transfers a word on a rising ``clk`` edge at which valid and ready
are both 1. Valid must not depend on ready. A host may lower ``act_valid`` or
``map_valid`` before its word is taken. The outputs ``act_ready``,
``map_ready``, ``res_valid`` and ``res_data`` come from registers, apart
from the reserved bits 52:48 of ``res_data``, which are tied to 0.
``res_ready`` acts directly on the result output stage in the same cycle, so a
word is never presented twice. A word stays on ``res_data`` until it is taken.

``ring_sdo`` comes from a register. ``ring_busy`` is decoded from several
``ring_clk`` registers, not taken from one, so it must be sampled on
``ring_clk``.

Actuator word
-------------

=======  =====  =============================================
Bits     Name   Meaning
=======  =====  =============================================
63:48    thr    throttle flow coefficient, Q0.16
47:32    keng   engine pumping coefficient, Q1.15
31:16    wg     wastegate opening, Q0.16
15:0     fuel   fuel flow added to the exhaust, unsigned flow
=======  =====  =============================================

Flows and the shaft speed are unsigned, in the scales of the specification's
Number formats.

One word is taken for each new instance, in instance order, 64 a step. Words
for the next step may be sent before its tick and wait in a four-word FIFO.
Words waiting there are kept through BIST and dropped only by a core reset.
``act_ready`` does not depend on the step. It is 0 while the FIFO has no room,
while BIST runs and during a core reset.

Map-load word
-------------

``map_data`` is {table[47:40], address[39:32], data[31:0]}.

==========  ========  ==================  ===========================  ==============================
Table       Macros    Address             data[31:16]                  data[15:0]
==========  ========  ==================  ===========================  ==============================
0x00-0x03   C0 to C3  grid point          compressor flow wm           1/efficiency iec, Q2.14
0x04-0x07   T0 to T3  grid point          turbine flow wtm             efficiency et, Q0.16
0x08        SC        nc >> 8             surge flow ws                choke flow wch
0x09        P         (pr - 4096) >> 6    compressor term pic, Q0.16   turbine term pit, Q0.16
0x10-0x12   F1 to FN  r >> 8              psi, Q0.16                   slope, two's complement, in psi
                                                                       LSBs per address step
0x20        S0 or S1  2i or 2i + 1        bits 31:16 of the word       bits 15:0 of the word
0x21        S0 or S1  2i or 2i + 1        bits 63:48 of the word       bits 47:32 of the word
==========  ========  ==================  ===========================  ==============================

Any other table code is taken and dropped, and so is a flow-function code
above 0x0F + N for N solve stages (0x12 with two stages). Codes 0x10 to 0x12
are the tables of solve stages 1 to 3.

Grid point (i, j) of a map, with i on corrected speed and j on pressure ratio
(0 to 31 each), is written to corner bank 2 (i mod 2) + (j mod 2), counted
from C0 or T0, at address 16 (i div 2) + (j div 2). The other addresses use
the quantities of the specification's Front end and Throttle solve. The surge
and choke table is read at the corrected speed nc, and the exponent table at
the compressor's pressure ratio for pic and the turbine's for pit (pr in
Q4.12, the address held to 0 to 255). A flow-function table is read at r, the
stage's p / p_boost in Q0.16.

The state rows write the bank that the next step reads, S0 after a core
reset. Instance i has words 2i and 2i + 1, and addresses 128 to 255 are
unused. A state word is 64 bits and takes two writes, each with a bit mask on
its half.

``map_ready`` is 0 while a step runs, while BIST runs and during a core
reset. It is also 0 from the cycle after the core confirms a ring update until
the configuration is loaded, so that a map stream cannot hold the load off.
Because ``map_ready`` is registered, one more word can be taken at the first
edge after the confirmation.

Result word
-----------

=======  =======  ====================================================
Bits     Name     Meaning
=======  =======  ====================================================
63:58    inst     instance number
57:54    passes   passes taken, 1 to 15
53       capped   the solve reached the pass cap without converging
52:48    -        0
47:32    n        new shaft speed, unsigned
31:16    pb       new boost pressure, Q4.12
15:0     pi       new intake manifold pressure, Q4.12
=======  =======  ====================================================

Results leave in completion order, which is issue order of each instance's
last pass. The order is not the instance order once any instance recirculates.
A step has ended by the edge that takes its last result word, so a tick
sampled at that edge or later is never dropped because of that step.

State words
-----------

Word 2i of a state bank is {n, pb, pe, pi} and word 2i + 1 is
{ipb, wc, wt, wthr} for instance i (see the specification's model).

Register ring
-------------

The ring is 136 bits long. Bit 0 is nearest ``ring_sdo``. On a rising
``ring_clk`` edge with ``ring_shift`` high and ``ring_busy`` low, every bit
moves one place toward bit 0 and ``ring_sdi`` enters bit 135, so a word is
shifted in bit 0 first. ``ring_sdo`` is bit 0 itself. A ring reset clears
every bit to 0.

An update copies bits 132:0 into the configuration, and a capture writes all
136 bits with the status. The configuration therefore cannot be read back,
and after a capture it must be shifted in again before the next update.

Configuration (written by an update):

========  ==========  ========  ===============================================
Bits      Field       Reset     Meaning
========  ==========  ========  ===============================================
15:0      gain        0x2000    solve gain, Q1.15
31:16     tol         0x0004    convergence tolerance on pi, in LSBs
47:32     c_speed     0x8000    speed correction factor, Q1.15
63:48     c_flow      0x8000    flow correction factor, Q1.15
79:64     inv_pamb    0x4000    1/ambient pressure, Q2.14
95:80     k_shaft     0x0100    shaft integrator gain, Q0.16
111:96    k_boost     0x0200    boost volume integrator gain, Q0.16
127:112   k_exhaust   0x0200    exhaust volume integrator gain, Q0.16
131:128   pass_cap    4         most passes an instance may take (0 reads as 1)
132       bist_run    0         each load of the configuration with this bit
                                set starts one BIST run
135:133   -           -         unused
========  ==========  ========  ===============================================

The Reset column gives the configuration after a core reset. A ring reset
does not change it.

Status (loaded by a capture):

========  ==============  ======================================================
Bits      Field           Meaning
========  ==============  ======================================================
0         valid           the snapshot is whole (0 when the load met a core
                          reset, as the table of cases below gives)
7:1       -               0
23:8      steps           steps completed since the core reset
39:24     overruns        ticks dropped since the core reset
55:40     capped          instances completed at the cap since the core reset
56        bist_done       a BIST run has finished since the core reset
57        bist_fail       some SRAM failed the last BIST run
73:58     bist_map        fail bit of each SRAM from bit 58 up: S0, S1, C0-C3,
                          T0-T3, SC, P, F1-FN, then 0
135:74    -               0
========  ==============  ======================================================

A core reset clears the counters and the BIST fields, so a capture after it
reads them as 0 until they count again. The counters wrap.
``ring_update`` raises the update request and ``ring_capture`` the capture
request. ``ring_busy`` is 1 from the edge that raises a request until the
four-phase handshake is back at rest, and during a ring reset. While
``ring_busy`` is 1, ``ring_shift``, ``ring_capture`` and ``ring_update`` are
ignored.

The core confirms an update before ``ring_busy`` falls. By then the
configuration is loaded, unless a step or BIST runs, and it is loaded when
they end.

Resets
------

At power-up both reset pins must be asserted, each for its minimum low time
with its clock running. Each reset pin is sampled on rising edges of its own
clock, which must run while the pin is low. Otherwise either clock may stop,
and a handshake under way completes once both run again. Edges below are
counted on that clock. Edge 1 of an assertion is the first edge at which the
pin is sampled low, and edge 1 of a release the first at which it is sampled
high again. The minimum low times are given in the specification.

Core reset (``rst_n``, edges of ``clk``):

==================  ===========================================================
Edge                At the ports
==================  ===========================================================
assertion 1 to 3    transfers take place as usual, but actuator words taken
                    at these edges and map words taken at edges 2 and 3 are
                    discarded; map words taken before edge 2 are written to
                    their macros, and a result word taken has left; a tick
                    has no lasting effect
after assertion 3   ``act_ready``, ``map_ready`` and ``res_valid`` are 0
release 1 to 3      still in reset; ``step_tick`` is ignored
release 4           the core runs; ``step_tick`` high here starts a step
after release 4     ``act_ready`` and ``map_ready`` are 1, except that
                    ``map_ready`` stays 0 after a tick at release edge 4
release 5           the first edge at which an actuator or map word is taken
==================  ===========================================================

A core reset stops a running step or BIST, and it discards the actuator
words waiting in the FIFO and every result word not yet taken. The
configuration returns to its reset values, and an update that was confirmed
but not yet loaded is dropped. The SRAMs keep their words, but a step or BIST cut short leaves them
partly written, and state must be loaded before the next step.

Ring reset (``ring_rst_n``, edges of ``ring_clk``):

==================  ===========================================================
Edge                At the ports
==================  ===========================================================
assertion 1 and 2   the ring works as usual; a request raised at these edges
                    meets the reset as the table of cases below gives
after assertion 2   ``ring_busy`` is 1 and ``ring_sdo`` is 0
release 1 and 2     ``ring_busy`` is 1
after release 2     ``ring_busy`` is 0
release 3           the first edge at which a shift, capture or update acts
==================  ===========================================================

Where requests meet
-------------------

===================================================  ==========================================================
Case                                                 Outcome
===================================================  ==========================================================
ring_capture, ring_update, ring_shift at one edge    capture goes before update, and update before shift. Only
                                                     one of them acts.
update while a step or BIST runs                     the configuration is loaded in the first cycle in which
                                                     neither runs, so a step never mixes two configurations
configuration loaded in the cycle of a tick          the tick is held one cycle and the step runs on the new
                                                     configuration
the same with ``bist_run`` set in the new value      BIST starts in the next cycle. The held tick meets it and
                                                     is dropped and counted as an overrun, so no step runs.
tick in the cycle after a held tick                  the held tick starts the step, and the later one is
                                                     dropped and counted as an overrun
tick while a confirmed update waits for a map write  the tick is taken and the step runs on the old
                                                     configuration. The update is loaded when the step ends.
second update before the first is loaded             the later value replaces the earlier one
capture raised while a step runs                     the snapshot holds every counter as it stood just before
                                                     the clk edge that loads it, the third or fourth after the
                                                     ring_clk edge of the request as the synchroniser samples
                                                     it. ``steps`` counts only ended steps. ``capped``
                                                     includes the running step's capped completions up to
                                                     that edge. ``overruns`` includes a dropped tick only if
                                                     ``step_tick`` was sampled at least two edges before the
                                                     loading edge, because the pin is registered and the
                                                     drop is counted one edge after its sample.
capture while BIST runs                              ``bist_done`` still tells whether an earlier run
                                                     finished. ``bist_fail`` and ``bist_map`` give the fails
                                                     of the running BIST so far.
tick while a step runs or BIST runs                  dropped and counted as an overrun
tick sampled with a map word or one edge after it    the tick is taken. The first issue waits for the write,
                                                     which completes before the step's first read. A word
                                                     taken at the tick's edge delays the first issue by one
                                                     slot, and one taken at the edge before does not delay
                                                     it.
map word while a step runs or BIST runs              not possible, since ``map_ready`` is 0
map word taken just after an update is confirmed     written as usual, or lost if the update starts BIST,
                                                     which clears every SRAM in any case
two map writes to one address                        the later one stands
recirculation and a new instance in one slot         the recirculation issues and the new instance waits
result word pushed and popped in one cycle           both happen, and the FIFO count is unchanged
``res_ready`` held low                               new instances wait for a result credit, so the step
                                                     stretches. Recirculations go on, and no word is lost.
result words left when a step ends                   they leave first, while the next step or a BIST may
                                                     already run
core reset while an update is under way              the configuration returns to its reset values. An update
                                                     whose request the core still sees after the reset is
                                                     sampled again and loaded, and any earlier one is lost,
                                                     so the host repeats the update.
core reset while a capture is under way              the handshake completes after the reset. The ring holds
                                                     the snapshot from before the reset or one loaded after
                                                     it, and ``valid`` is 0 if the load met the reset.
ring reset while an update is under way              the request drops. An update that the core had
                                                     confirmed is still loaded, and otherwise the
                                                     configuration is unchanged, so the host repeats
                                                     the update.
ring reset while a capture is under way              the request drops and the ring reads 0, ``valid``
                                                     included
core and ring reset together                         each domain takes its reset state, and either may be
                                                     released first
===================================================  ==========================================================
