Cubeb-MVEM specification
========================

Cubeb-MVEM steps 64 turbocharged air-path instances of a mean-value engine
model for an engine hardware-in-the-loop simulator. Each step reads every
instance's state, looks up its compressor and turbine maps, solves the
throttle flow against intake manifold pressure, integrates shaft speed and
the boost and exhaust volumes, and writes the next state. The block is
``mvem``, one flat level in IHP SG13G2, clocked at 133 MHz (7.5 ns).

The ports, the register ring's map and the word formats are in the interface
document. This document gives the function, the timing of the pipeline, the
memories, clocks, resets and modes, and the floorplan with its budgets.

Overview
--------

The units are:

================  ==============  ==========================================================
Unit              Module          Work
================  ==============  ==========================================================
Sequencer         mvem_seq        step control, slots, state ping-pong, actuator intake,
                                  recirculation, result credits, map-load decode
Map index         mvem_mapidx     corrected speed, pressure ratios, grid cells and fractions,
                                  surge and exponent addresses, solve coefficients
Interpolator      mvem_interp     bilinear lookup of both maps, surge and choke extrapolation
Solve stage       mvem_solve      one fixed-point pass of the throttle solve; SOLVE_STAGES copies
Integrators       mvem_integ      powers, shaft speed, boost and exhaust volumes, write-back
Result path       mvem_result     result FIFO and result stream
Register ring     mvem_ring       configuration shift rank, staging, hold rank, status capture
Memory BIST       mvem_mbist      March C- on every SRAM through its BIST port
================  ==============  ==========================================================

``SOLVE_STAGES`` (N below) is a parameter of ``mvem``. The default is 2, which
gives the required 14 SRAMs. Values 1 to 3 are supported.

Number formats
--------------

Every stored quantity is a 16-bit field. The formats are:

================  ============  ======================================================
Quantity          Format        Meaning of one
================  ============  ======================================================
pressure          Q4.12         1 bar is 4096
pressure ratio    Q4.12         1.0 is 4096
1/p_boost         Q2.14         1/bar is 16384
shaft speed       unsigned      normalized, full scale 65535
flow              unsigned      normalized, full scale 65535
gains, factors    Q1.15         1.0 is 32768
flow function     Q0.16         1.0 is 65536
grid fraction     signed Q5.10  one grid cell is 1024, held to [-8192, 8191]
================  ============  ======================================================

In the equations, ``>>`` is an arithmetic shift right of the exact product
(so it rounds toward minus infinity), ``sat(x)`` limits x to [0, 65535] and
``clamp(x, lo, hi)`` limits x to [lo, hi]. Differences are signed and exact.

Model of one instance
---------------------

State word 0 is {n, pb, pe, pi} (shaft speed, boost, exhaust and intake
manifold pressure, bits 63:48 down to 15:0). State word 1 is
{ipb, wc, wt, wthr}: 1/p_boost and the last compressor, turbine and throttle
flows. The actuator word is {thr, keng, wg, fuel}: throttle flow
coefficient (Q0.16), engine pumping coefficient (Q1.15), wastegate opening
(Q0.16) and fuel flow. The configuration fields (gain, tol, c_speed, c_flow,
inv_pamb, k_shaft, k_boost, k_exhaust, pass_cap) come from the hold rank.

Front end
~~~~~~~~~

The map index unit forms, on every pass::

    nc  = sat((n  * c_speed)  >> 15)           corrected speed
    prc = sat((pb * inv_pamb) >> 14)           compressor pressure ratio
    prt = sat((pe * inv_pamb) >> 14)           turbine expansion ratio

    cx  = min(nc >> 10, 30)                    speed cell, 0 to 30
    fx  = clamp(nc - 1024 * cx, -8192, 8191)
    uc  = prc - 4096                           signed
    cyc = clamp(uc >> 10, 0, 30)               compressor ratio cell
    fyc = clamp(uc - 1024 * cyc, -8192, 8191)
    ut  = prt - 4096
    cyt = clamp(ut >> 10, 0, 30)
    fyt = clamp(ut - 1024 * cyt, -8192, 8191)

    asc = nc >> 8                              surge and choke address
    apc = clamp((prc - 4096) >> 6, 0, 255)     compressor exponent address
    apt = clamp((prt - 4096) >> 6, 0, 255)     turbine exponent address

    a   = max(32768 - ((gain * keng) >> 15), 0)
    k   = (thr * pb) >> 16                     throttle factor K
    b   = sat((gain * k) >> 15)

The grid has 32 by 32 points on corrected speed and pressure ratio, so a cell
runs from 0 to 30. The cell is clamped and the fraction carries the rest, so a
point past the last cell (or below a ratio of 1.0) is extrapolated from the
edge cell. Flow is a value of the map, not an axis, so the surge and choke
lines do not bound the cells. They bound the interpolated flow instead, as
below, and the host loads all 1,024 points of each map, including those past
the lines.

Map lookup
~~~~~~~~~~

Grid point (i, j) of a map, with i on speed and j on pressure ratio, is held in
corner bank 2 (i mod 2) + (j mod 2) at address 16 (i div 2) + (j div 2), as
the word {f, e}. The four corners of cell (cx, cy) therefore lie in four
different banks, and one read of all four banks gives the cell. For each
field g of the word, with g00 at (cx, cy), g10 at (cx + 1, cy), g01 at
(cx, cy + 1) and g11 at (cx + 1, cy + 1)::

    gx0 = sat(g00 + (((g10 - g00) * fx) >> 10))
    gx1 = sat(g01 + (((g11 - g01) * fx) >> 10))
    g   = sat(gx0 + (((gx1 - gx0) * fy) >> 10))

The compressor map gives corrected flow ``wm`` and the reciprocal of its
isentropic efficiency ``iec`` (Q2.14). The turbine map gives corrected flow
``wtm`` and efficiency ``et`` (Q0.16). The surge and choke table word at
``asc`` is {ws, wch}. Past the surge line the flow is extrapolated at half
slope, and past the choke line at one eighth::

    if wm < ws:       wcc = ws - ((ws - wm) >> 1)
    else if wm > wch: wcc = wch + ((wm - wch) >> 3)
    else:             wcc = wm

Throttle solve
~~~~~~~~~~~~~~

The throttle update p + gain (K psi - keng p) is written as a p + b psi, with a
and b formed once per instance. Each solve stage s has its own flow-function
table Fs, whose word is {psi, slope} with a signed slope per address step. A
pass through one stage, from iterate p::

    r    = min((p * ipb) >> 10, 65535)         p / p_boost, Q0.16
    ap   = (a * p) >> 15
    psi, slope = Fs[r >> 8]
    ps   = sat(psi + (((r & 255) * slope) >> 8))
    bp   = (b * ps) >> 16
    pn   = sat(ap + bp)
    conv = |pn - p| <= tol

A stage whose input is already converged passes p, ps and conv through
unchanged. The first stage of a pass starts from pi on the first pass and from
the carried iterate on a recirculation, with conv clear.

After the last stage, an instance that has not converged and whose pass
number is below the cap (pass_cap, read as 1 when it is 0) recirculates with
its iterate and the pass number plus one. Otherwise it completes, and is
marked capped if it has not converged.

Integration
~~~~~~~~~~~

A completing instance, with p and ps from the last stage, forms::

    wc   = sat((wcc * c_flow) >> 15)
    wtf  = sat((wtm * c_flow) >> 15)
    wt   = (wtf * (65535 - wg)) >> 16
    wthr = (k * ps) >> 16
    weng = (keng * p) >> 15
    pic  = P[apc] bits 31:16                   compressor exponent term
    pit  = P[apt] bits 15:0                    turbine exponent term
    pc   = sat((((wc * pic) >> 16) * iec) >> 14)
    pt   = (((wt * pit) >> 16) * et) >> 16

    n'   = sat(n  + (((pt - pc) * k_shaft) >> 16))
    pb'  = sat(pb + (((wc - wthr) * k_boost) >> 16))
    pe'  = sat(pe + (((weng + fuel - wt) * k_exhaust) >> 16))
    t    = min((pb' * ipb) >> 12, 32767)
    ipb' = sat((ipb * (32768 - t)) >> 14)
    pi'  = p

The reciprocal 1/p_boost is kept in the state and refined by one Newton step
a model step, so no divider is needed. The host loads a good first value with
the state. The new state words are {n', pb', pe', pi'} and
{ipb', wc, wt, wthr}. The result word carries n', pb' and pi' with the
instance number, the pass count and the capped flag.

Pipeline and slots
------------------

One instance issues every two cycles, in a slot. Cycles below count from the
issue edge (cycle 0 holds the issue registers) for N solve stages.

=====================  ==========================================================
Cycle                  Work
=====================  ==========================================================
0, 1                   state bank A read of words 2i and 2i+1; actuator word issued
2, 3                   state words in registers at the macro's pins
3                      corrected speed, ratios and K products
4                      cells, fractions and addresses; compressor corner banks, SC
                       and P (compressor) addressed; p, 1/p_boost and a handed to
                       the first solve stage
5                      turbine corner banks and P (turbine) addressed; solve entry
6, 7                   compressor and turbine corner words in registers
6 to 14                compressor interpolation, surge and choke (result in 14)
7 to 15                turbine interpolation (result in 15)
15 to 26               integrators' front half: flows, exponent terms, powers and
                       the new shaft speed
5 + 8s                 output of solve stage s
E = 5 + 8N             last solve output
B = max(E, 21)         integrators' back half starts: throttle flow, boost, exhaust
                       and 1/p_boost
E + 10                 recirculation record back at the sequencer
B + 10, B + 11         state bank B writes of words 2i and 2i+1
B + 11                 result record to the result FIFO
=====================  ==========================================================

The back half needs the turbine flow of its own pass, which the front half
forms in cycle 20, so at one solve stage it waits for the front half and
starts in cycle 21 instead of cycle 13. The completion latency is therefore
L = B + 11 cycles. The recirculation record does not wait for the back half.

======  ==========  ==========  ===========  =========================  =============
N       E           B           L            Credits and FIFO words, C  First result
======  ==========  ==========  ===========  =========================  =============
1       13          21          32           18                         35
2       21          21          32           18                         35
3       29          29          40           22                         43
======  ==========  ==========  ===========  =========================  =============

A step is settled when four actuator words wait at the tick and the host
offers the rest back to back, ``res_ready`` stays high, no result of an
earlier step waits, and no map word meets the tick. For a settled step the
block loads ``res_data`` and ``res_valid`` with the first result at the
(L + 3)th ``clk`` edge after the edge that samples the tick, which the First
result column gives, and the word can first be taken at the next edge. A
configuration load in the tick's cycle adds the one cycle that holds the
tick. The interpolator is shared: the compressor lookup runs one cycle ahead
of the turbine lookup through the same registers.

Solve pass
~~~~~~~~~~

A pass through a stage takes exactly eight cycles, because it carries state
and extra registers would not shorten it.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
1      p x ipb as a sum and a carry vector
2      final add of p x ipb, r limited, table address to the macro
3      table read into a register at the macro's pins
4      fraction x slope, on a multiplier of its own
5      psi + product
6      b x psi as a sum and a carry vector, and a x p beside it
7      final add of b x psi, pn = a p + b psi
8      convergence test, and the wire to the next stage
=====  ==================================================================

A stage is handed p, 1/p_boost and a, with its valid flag, in the cycle
before cycle 1 and loads them into operand registers. b, psi and the
converged flag follow in cycle 1, so every multiply starts from a register.

p x ipb and b x psi share one multiplier, which forms radix-4 Booth rows and
reduces them with 3:2 compressors to a sum and a carry vector. Bits 31:10 of
both vectors are registered together with the carry into bit 10, and the
final add is made at the start of the next cycle.

An assertion in ``mvem_solve`` checks that every input is answered by an
output exactly eight cycles later.

Interpolator pass
~~~~~~~~~~~~~~~~~

Each product along an axis is split at bit 7 of the fraction into two
partial products of 17 x 7 bits, and the three-input sum with the base value
is registered before it is saturated. Every partial product has its own copy
of its difference and fraction registers, so no operand bit drives more than
one multiplier. The compressor lookup runs in these cycles, the turbine
lookup one cycle later.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
5      fractions and parities in registers, macros read
6      corner words at the macros' pins, corner routing, differences
7      partial products along x
8      three-input sum along x
9      saturation of gx0 and gx1, rise gx1 - gx0
10     partial products along y
11     three-input sum along y
12     saturation
13     surge and choke extrapolation
14     compressor result in the output registers (turbine result in 15)
=====  ==================================================================

Integrator pass
~~~~~~~~~~~~~~~

Each multiply of the integrators is a pair of 16 x 8 partial products, one on
each byte of the narrower operand. The operands are selected into registers
in cycle m, the partial products are registered in cycle m + 1, and their sum
is formed in cycle m + 1, where it may take a third term (an old state value
shifted left by 8, or a difference) and a saturation. The 16-bit operand has
one register copy for each partial product. Seven multipliers serve the pass,
each used at most twice, in cycles of different parity, so passes in
neighbouring slots never meet on one.

==============  ==========  ==========  =======================================
Multiplier      First use   Second use  Sums formed
==============  ==========  ==========  =======================================
flow            15          16          wc, wtf
exponent        17          20          wc x pic, wt x pit
power           19          22          pc, pt - pc
engine          18          B           wt, weng + fuel - wt
gain            24          B + 2       n', pe'
boost           B           B + 3       wthr, pb'
reciprocal      B + 5       B + 8       t, ipb'
==============  ==========  ==========  =======================================

The table gives the operand cycle m of each use. Each sum is exact, so the
results are those of the equations above.

Recirculation
~~~~~~~~~~~~~

An unconverged instance rides the integrator pipeline, which computes nothing
that is stored for it, and is handed back to the sequencer in cycle E + 10. It
takes the next slot ahead of any new instance, so the loop from a pass's issue
to its recirculation's issue is D = 8 + 4N slots (16 slots, 32 cycles, at two
stages). The record holds the instance number, the iterate, the pass number
and the actuator word, which the state banks do not hold. Because at most
one instance leaves the last stage per slot and it is issued in the next
slot, one entry suffices. The recirculation re-reads its state words and runs
the front end again, so every slot reads every map bank.

A step issues 64 new instances and one slot for each recirculation. Slots are
idle only when no instance is waiting: no recirculation is pending and either
all 64 have issued or the next actuator word or a result credit is missing.
An assertion in ``mvem_seq`` checks this rule. With D = 16, a step in which
every instance recirculates the same number of times issues without an idle
slot, since 16 divides 64. In general the idle slots of a step all follow the
issue of its last new instance, and the last pass issues at most
D (pass_cap - 1) slots after it.

Result credits
~~~~~~~~~~~~~~

A new instance issues only with a free result credit, and a recirculation keeps
its credit. A credit returns when its result word leaves on the result stream.
The sequencer holds C = ceil((L + d) / 2) + 1 credits, where d is the delay
from completion to the credit's return with ``res_ready`` high, and the result
FIFO holds C words. The result path gives d = 2. A settled step with ``res_ready`` high therefore never
waits for a credit, and a stalled result stream never loses a word.

Steps
-----

A step starts on an accepted ``step_tick`` and ends when all 64 instances have
completed and their state is written. The state banks then swap, so the next
step reads what this one wrote. A step with no stalls and no recirculation
issues in 128 cycles, and each recirculation adds one slot.

A tick is accepted when no step runs, BIST is idle and the core is out of
reset. A tick in any other cycle is counted as an overrun and dropped.
``map_ready`` falls in the cycle after an accepted tick and stays low until the
step ends. A map write accepted in the tick's cycle or the one before completes
before the step's first read, and the first issue waits for it. Actuator words
are taken in order, one for each new instance, instance 0 first. A slow host
stretches the step.

With its words ready, instance 0 issues two cycles after the tick's edge, and
its result word is presented L + 1 cycles after its issue, so the first result
of a settled step is loaded at the (L + 3)th edge after the tick's, as
Pipeline and slots defines.

The peak workload is a throttle tip-out surge step in which every instance
takes the same number of passes, so every solve stage recirculates. With D =
16 every slot from the first issue to the last pass's issue is then taken and
reads every map bank, and the step issues in 128 cycles beside its
recirculations. The power window spans exactly those slots.

Memories
--------

============  ================================  ======  ==============================================
Name          Macro                             Count   Contents
============  ================================  ======  ==============================================
S0, S1        RM_IHPSG13_1P_256x64_c2_bm_bist   2       instance state, ping-pong; words 128-255 unused
C0 to C3      RM_IHPSG13_1P_256x32_c2_bm_bist   4       compressor corner banks {flow, 1/efficiency}
T0 to T3      RM_IHPSG13_1P_256x32_c2_bm_bist   4       turbine corner banks {flow, efficiency}
SC            RM_IHPSG13_1P_256x32_c2_bm_bist   1       {surge flow, choke flow} against corrected speed
F1 to FN      RM_IHPSG13_1P_256x32_c2_bm_bist   N       flow-function table {psi, slope} of each stage
P             RM_IHPSG13_1P_256x32_c2_bm_bist   1       {compressor, turbine} pressure-ratio exponent terms
============  ================================  ======  ==============================================

The macros sit behind ``mvem_sram_256x32`` and ``mvem_sram_256x64``. Their
clock-to-output is 5.2 ns at the slow corner, so every read goes straight into
a register at the macro's pins and no logic follows it in that cycle.
A_DLY and A_BIST_DLY are tied to 1. All macros are written only between steps
(map loads and BIST), except bank B, which takes the step's write-back. The
state bank read by a step is bank A: S0 after a core reset, then alternating.

Clocks, resets and modes
------------------------

=============  ========  ================================  ======================================
Clock          Port      Period                            Domain
=============  ========  ================================  ======================================
clk            clk       7.5 ns                            everything but the ring shift rank
ring_clk       ring_clk  50 ns, asynchronous, and never    ring shift rank and its handshake side
                         slower, since the core reset's
                         minimum length assumes it
=============  ========  ================================  ======================================

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each pin
enters its own ``mvem_reset_sync``, a two-flop synchroniser on the domain's
clock whose flops have no clear. The ring reset asserts just after the second
rising edge at which its synchroniser samples the pin low, and releases just
after the second edge at which it samples the pin high.

The synchronised core reset is registered once more for each unit, in an
``mvem_reset_copy`` that is placed beside the unit. The units are the
sequencer, the map index, the interpolator, each solve stage, the
integrators, the result path, the ring's core side and the memory BIST. A copy
is one flop on ``clk`` with no clear. The synchroniser drives only the
copies, and each copy drives a short tree inside its unit. All copies take
the same input, so the core reset asserts just after the third edge at which ``rst_n`` is sampled
low and releases just after the third edge at which it is sampled high, in
every unit at the same edge. Each clock must run while its reset pin is low.
The interface document gives the cycles at the ports.

The registers keep their asynchronous clears, but the net that drives them
changes only just after a clock edge. The registers that drive the SRAMs'
address, enable and write pins are cleared early in a cycle, and the macros
see settled inputs at the next edge. A clear taken straight from the pin could
change those inputs inside the macros' setup and hold window, which can
disturb stored words or send a map write in flight to a wrong address. The
clock gates' enables are protected in the same way. ``test_mode`` bypasses both
synchronisers and every copy, so in scan the pins drive the clears directly.

==========  ==================================  ====================================================
Reset       Minimum low time                    What it does alone
==========  ==================================  ====================================================
rst_n       sampled low at 3 clk edges, which   clears the pipeline, the actuator and result FIFOs, the
            any low time of 30 ns gives         credits, the step, the bank pointer (S0 next) and the
                                                hold rank (to its defaults), and drops a staged
                                                configuration; SRAM contents stay, but the host must
                                                reload state before the next step, and a BIST run cut
                                                short leaves the SRAMs partly written; ticks are ignored
ring_rst_n  sampled low at 2 ring_clk edges,    clears the shift rank, the update and capture requests
            which any low time of 150 ns gives  and the capture valid bit; the staging register, hold
                                                rank and status snapshot stay
==========  ==================================  ====================================================

The minimum low times follow from these rules. A pin that is low for n clock
periods is sampled low at n - 1 edges or more, whatever its phase, since the
edges at either end may fall in the sampling window.

* Each pin must stay low until its internal reset has asserted, which takes
  three sampled edges for ``rst_n`` and two for ``ring_rst_n``.
* The internal reset then lasts one cycle for each edge at which the pin was
  sampled low, far longer than the pulse that a register's clear needs.
* A core reset drops the ring handshake's acknowledges. Once ``rst_n`` is
  sampled high, the capture acknowledge rises again at the seventh edge and
  the update acknowledge at the ninth, so with the pin sampled low at n edges
  an acknowledge stays down for n + 4 clk cycles. The ring's synchroniser sees
  that gap only if it is longer than one ``ring_clk`` period (50 ns) plus the
  setup and hold of its first flop. Three edges give 52.5 ns.
* A ring reset drops the update and capture requests, and no new request can
  be raised before the third ``ring_clk`` edge after the pin is sampled high.
  The requests stay down for at least three ``ring_clk`` periods, which the
  core's synchronisers see. The core then drops its acknowledges within five
  clk cycles, long before the ring's synchronisers leave reset.

For ``rst_n`` the first and third rules both give three edges.

No port accepts a transfer while the logic behind it is in reset.
``act_ready``, ``map_ready`` and ``res_valid`` are low during a core reset,
and ``ring_busy`` is high during a ring reset.

Each clear is therefore the end of an ordinary path of its own clock. The
path starts at a unit's copy and runs through the reset buffers and a
register's clear arc to the macros' pins, the clock gates' enables and the
output ports, where it must meet setup at the next edge. The synchroniser
reaches the copies' data pins only, in an ordinary path of one cycle.
Recovery and removal checks cover only the release. OpenSTA times paths
through clear arcs only when ``sta_preset_clear_arcs_enabled`` is set. The
flow leaves it unset, because it would then also time every path from a
cleared register into registers without a reset, whose values do not matter
during a reset. Instead the func constraints bound the tree of every copy at
2.5 ns, and the flow's reset path report times the clear-arc paths that end
on an SRAM enable (MEN, WEN, REN and their BIST twins), on a clock gate
enable, or on ``act_ready``, ``map_ready`` or ``res_valid`` within its output
delay. Address, data and mask pins are left out because a macro whose
enables are low ignores them, so the table code and address that a map
write carries have no reset.

The clock gates sit near the root of the tree, about 1.5 ns ahead of the
registers behind their enables, and a clear reaches those registers through
the copy's tree, about 1.9 ns after a clock-to-output would. Setup repair
after the tree therefore bounds the register paths into the gates' enables
at 5.6 ns, so that the clear paths that end there keep their cycle. The ECO
times the clear arcs while it looks for gates that drive 0.06 pF or more on
the clear paths into the enables, and puts a buffer beside each.

The register ring's shift rank runs on ``ring_clk``. Its update and capture
handshakes are four-phase, with two-flop synchronisers on each side. While an
update request is up, the core samples the shift rank into a staging register
and keeps the sample only if the request is still up three core cycles later,
so a ring reset cannot leave a torn copy. The staging register goes into the
hold rank in one cycle at the next step boundary, or as soon as no step or
BIST runs and no map write is in flight, which takes up to three cycles. A tick that arrives in that cycle is held for one cycle, so a step
never mixes two configurations. The ring structure follows the universal
boundary-scan cell, with separate shift and hold ranks, of the JTAG
boundary-scan architecture paper, section III.1(c).

The hold rank sits with the ring at the north edge, far from the map index
in the south arm. The map index therefore keeps registered copies of gain,
c_speed and inv_pamb, and each solve stage its own copy of tol, so that no
multiply or convergence test starts from a wire across the die. The
integrators load c_flow, k_shaft, k_boost and k_exhaust into operand
registers at each use, and read pass_cap from the hold rank itself. A copy
reloads at every edge of its unit's gated clock, including the edge that
takes a record into cycle 1, and the hold rank changes only while no step
runs, so no record sees a stale copy. After a core reset the copies keep
their old values until the first issue reloads them. An assertion in the map
index and in each solve stage checks that the copies equal the hold rank
whenever the unit holds a record.

For status read-back, the core loads its status snapshot when it sees the
capture request and then raises the acknowledge. The snapshot is loaded only
by this handshake and is not cleared by ``rst_n``. The ring loads the snapshot
into the shift rank, and marks the capture valid only if the acknowledge is
seen up at both ring edges after the load. The acknowledge reaches the ring
through a two-flop synchroniser, so the second of those edges shows it as it
stood at the load. A core reset drops the acknowledge for at least seven clk
cycles and the snapshot reloads near the end of that gap, so a load that meets
the reload always falls inside it and is marked invalid.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 40 ns (25 MHz). Full scan uses eight
chains, seven on ``clk`` and one on ``ring_clk``, so no chain mixes clocks, and
no chain ends on a synchroniser's first stage. ``scan_out`` is held at 0 by
``test_mode`` in ``func``.

Clock gates (``mvem_clock_gate`` on ``sg13g2_slgcp_1``, test enable from
``test_mode``) stop a unit's registers only when it has no pending work: no
record in flight or arriving, no map write to its macros, no BIST, no copy or
capture, and an empty FIFO or buffer.

Memory BIST
-----------

BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
on all SRAMs at once through their BIST ports, with the data background
0x5555... and its complement. Each macro's output is compared with the
expected word, and each macro has its own fail bit. BIST starts when the hold
rank is loaded with ``bist_run`` set, runs only between steps, and leaves all
SRAMs cleared to zero, so maps, tables and state must be loaded again. While
it runs, both host streams are not ready and ticks count as overruns.

Floorplan
---------

The outline is an L: the bounding box less its north-east quarter, which the
host-interface block fills. The map banks stand in two rows of four across the
south arm, pins facing a channel that holds the interpolator. The channel is
250 um tall, because about 760 wires pass each inner end of a row there. The
compressor banks are on the west half and the turbine banks on the east. SC
and the flow-function tables sit above them with the solve stages, SC in the
west column and the tables in the two east columns, so the column under the
neck of the L stays open for the nets between the arms.

Both state banks stand at the top of the north arm, S0 with its pins up and
S1 with its pins down, so both face a channel between the banks that opens
toward the notch. The state word register and each bank's BIST compare
registers are fixed at the banks' data pins during global placement, because
the placer otherwise pulls them toward their many loads and the SRAM's
clock-to-output leaves no time for the wire. The channel is 130 um tall and
global placement keeps it at 30% density at most. At full density the
integrators' logic filled it, and its wires overflowed the channel's mouth.
The detailed placer would treat that partial blockage as a full one and empty
the channel, so the blockage is removed after global placement. P stands at
the foot of the arm on the west with its pins up, and the ring and BIST sit in
a band at the north edge. With S0 at the foot of the arm, as first planned,
global routing overflowed at the neck.

Macros keep orientation N or FS, since their pins sit on Metal2 at the bottom
edge. Actuator and map-load pins sit on the notch edges near the inner
corner, results on the south edge, and the ring, step tick, clock, resets and
test ports on the west edge. Each pin lies wholly inside the die and
outside the notch.

Signals route on Metal1 to TopMetal1. Metal4 over an SRAM holds only the
macro's supply pins and blockages, so it is obstructed there, and nets cross
the macros on Metal5 and TopMetal1. TopMetal1 tracks are laid at 3.28 um,
its width plus spacing, in place of the kit's 2.28 um pitch, which allows
more wires than the spacing rule does.

The clock tree runs from the ``clk`` pin on the west edge to a
``sg13g2_buf_16`` root near the centroid of the sinks, with ``sg13g2_buf_16``
inner levels up to 500 um apart and leaf clusters of at most 8 sinks, the
kit's fanout limit. Each large unit has one clock gate and registers over
most of the die, so its gated tree is as deep as a tree for the whole
chip, and the wider spacing keeps it to about nine levels. A leaf buffer
more than 200 um from its driver is moved to a nearer branch of the same
tree and depth that has room. A sink more than 120 um from its driver gets a buffer
of its own beside it, so that clock pin slew stays under 150 ps at the
typical corner. The trunk, from the pin through the root to the first
buffer level, is routed at double width and spacing, and every net between
tree buffers stays on the clock layers, Metal4 to TopMetal1. The plan had
the trunk on Metal5 and TopMetal1 only, but with the grid's denser Metal5
straps TopMetal1 could not carry the tree's vertical runs, so they take
Metal4. Insertion delay must stay within 3.0 ns.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps, which cross the SRAMs'
Metal4 supply pins, and vertical TopMetal1 straps. The chip's TopMetal2 rails
tap in at five points per rail: three on the west edge (1/6, 1/2 and 5/6 of
the height) and two on the south edge (1/4 and 3/4 of the width). These taps
are the block's only supply pins, on TopMetal1. A feeder ring runs along the
west and south edges, and the straps are sized outward from the taps, since
electromigration near a tap binds before drop does.

The rails join the narrow TopMetal1 straps only, and never the feeders or
the tap pairs, so that they carry no current across into a wide strap.
Metal5, with a strap of each net every four rows, carries the current
across to the wide straps. Within 30 um of either end of a channel between
two macros the rails have no stacks either. A stack's pads take two or three
of every nine Metal3 and Metal5 tracks, and the channels' wires are densest
where they pass the macros' ends.

The SRAMs' Metal4 supply pins are joined by their own 4 um Metal5 straps.
Where a tap lies over an SRAM (only S0, at the north-west tap), that SRAM's
straps are 6 um wide for 10 um either side of the wide strap under the
tap, because the macro passes much of the tap's current on along its pins
and the straps beside the tap carry it in.

Budgets
-------

At the slow corner, 7.5 ns less 0.2 ns of uncertainty, the 5% derate and the
scan multiplexer leaves about 5.9 ns of logic a stage, so a stage holds at
most one 16 x 16 multiply and no carry-propagate add after it. The routed
block of run fourth-pass lost about 3.5 ns of its worst paths to wire and
load, so every stage of the interpolator and the integrators holds either
one pair of partial products of at most 19 x 8 bits or one wide sum, and
every multiplier has its own operand registers. An SRAM read
(5.2 ns, about 6.0 ns with derate, setup and uncertainty) leaves no room for
logic after the macro.

Static IR drop is held to 2% per rail at 1.25 times the peak workload's power,
which is 1.6% at that power. Electromigration is held to 60% of the technology
LEF's DC limit at 1.25 times peak current, on every grid wire and via and on
each clock trunk.
