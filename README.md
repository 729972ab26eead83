# Cubeb-MVEM

Cubeb-MVEM is the turbocharger and mean-value air-path model engine of an
engine hardware-in-the-loop simulator ASIC. The block `mvem` steps 64 air-path
instances per model step: it reads each instance's state from a ping-pong pair
of SRAMs, looks up compressor and turbine maps by bilinear interpolation,
solves the throttle flow against intake manifold pressure in unrolled
fixed-point stages, and integrates shaft speed and the manifold volumes. It is
one flat block in IHP SG13G2 at 133 MHz with 14 SRAMs, on an L-shaped outline.

![final layout, run nineteenth-pass](runs/nineteenth_pass/nineteenth_pass.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and word formats in [doc/interface.rst](doc/interface.rst),
the plan reviews in [doc/design_review.rst](doc/design_review.rst), and the
notes for chip integration in [doc/integration.rst](doc/integration.rst),
with the pin order and the grid's current tables beside them.

## State

The block is **not signed off**. The latest whole run is run
nineteenth-pass (runs/nineteenth_pass.rst): one `make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record` from a clean checkout of 0cef796, with an antenna
diode beside every SRAM input and every gate that an SRAM drives. Its GDS
passes the strict antenna check (`make check-antenna`) with no marker, and
every grid layer and via is within the derated limit on the own power
check's solve of the grid on the metal's own resistance. The sign-off
command fails it:

- setup -0.527 ns (15 endpoints), recovery -0.237 ns and removal
  -0.035 ns in func, and port skew 0.636 ns against 0.5 ns at
  `u_result.word_held[51]`.

Three of the project's own checks fail, in signoff/pending:

- clock insertion delay: 31 registers of `u_seq` and `u_mapidx` over
  3.0 ns, up to 3.477 ns;
- the reset clear paths, -0.324 ns into `u_integ_gate`'s clock gating
  check; `act_ready`, `map_ready` and `res_valid` meet their output delays;
- utilisation, 55.98% against 52%.

The setup and insertion misses share one cause: the skew stage put delay
cells in front of tree buffers that also drive further leaves, and judged
only the flops on the buffer's own net. 0be779e, after the run, takes
every register below the buffer; a trial of the skew stage alone on run
nineteenth-pass's database ended at -0.221 ns on its own estimate against
-0.612 ns in the run. No layout has been made with it. The diodes at the
SRAM inputs also cost setup before the skew stage, since about a third of
them land more than 30 um from their pin.

Run seventeenth-pass (runs/seventeenth_pass.rst), made before the diodes,
is the last run that the sign-off command passed (+0.020 ns of setup,
+0.050 ns of hold), but its GDS breaks the kit's antenna rule on 10 nets
(up to 238 against 200) and six registers reach 3.014 ns.

The sign-off's grid solver joins each cell's supply pin to every rail node
under it through 1 mOhm (runs/rail_current.rst), so its Metal1 rail pieces
read 1.083 times the derated limit in run nineteenth-pass. That stays in
signoff/pending as a fault of the tool, and the own power check's solve of
the whole grid on the metal's own resistance stands in for it.

The integration notes describe run seventeenth-pass, except for the supply
currents and drops; the electromigration and drop report and
runs/signoff.csv describe run nineteenth-pass, and the pin order is the
same in both.

Release 1.0 (doc/release.rst) went out from run ninth-pass.

RTL freeze was declared at commit 8fe54dd, and every later RTL change
carries a reason from a report, a review or a failing test. Synthesis of
b61ec3b gives 66,301 logic cells, buffers and ties aside, and 14 SRAMs,
about twice the plan's estimate of 31,000 cells (runs/size.rst,
runs/booth.rst). The outline is fixed at 2341.44 x 2336.04 um
(5,469,697 um2, within the specification's 5,470,000 um2), and cells fill
56% of the L against the 52% that set it.

## Targets

Figures are from run nineteenth-pass (0cef796) unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Step issue, settled (`bench_step_cycles`) | at most 128 cycles | 128 | sign-off bench |
| Surge recirculations (`bench_surge_recirculations`) | at least 64 | 192 (every instance takes four passes) | sign-off bench |
| Surge issue (`surge_issue_cycles`) | at most 128 | 128 (512 - 2 x 192), no idle slot | sign-off bench |
| Step latency, tick to first result | L + 3 = 35 cycles, checked exactly | 35 cycles | sign-off bench |
| Bench on the synthesised and final netlists, memory BIST included | every run | 24 of 24 | sign-off gatesim |
| Mutants caught, all modules | 26 of 30 | 27 of 30 | sign-off mutants |
| Mutants caught, control logic | 14 of 20 | 17 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% each | 99.5% and 98.7% | sign-off coverage |
| Logic cells at two stages, buffers and ties aside | 62,000 planned in the limits, at most 93,000 (the plan estimated about 31,000) | 66,301 | synthesis; sign-off size passes |
| SRAMs | 14 | 14 | synthesis |
| Setup WNS, func, slow corner | 0 (5% mark -0.375 ns) | -0.527 ns, 15 endpoints, 3.647 ns in all (run seventeenth-pass: +0.020 ns) | sign-off slack (fails) |
| Hold, both corners, both modes | 0 | met (flow report: +0.156 ns slow, -0.035 ns fast, which is the removal check below at sign-off) | sign-off slack |
| Reset bound (2.5 ns), recovery and removal | 0 | recovery -0.237 ns (8 endpoints), removal -0.035 ns (1 endpoint); reset bound met | sign-off slack (fails) |
| Clock insertion delay | at most 3.0 ns | 3.477 ns, 31 registers of `u_seq` and `u_mapidx` over 3.0 ns behind skew stage delay cells on tree buffers that also drive further leaves; SRAM clock pins up to 2.643 ns; on the final SPEF at the slow corner with the late derate (run seventeenth-pass: 3.014 ns) | own script (fails) |
| Clock slew at the typical corner | at most 150 ps | within (clocks check passes) | sign-off clocks |
| Reset clear paths to the SRAM and clock gate enables and to `act_ready`, `map_ready` and `res_valid` | 0 | -0.324 ns into `u_integ_gate`'s clock gating check; the three ports meet it (+0.485 ns at `res_valid`) (run seventeenth-pass: -0.052 ns) | own script (fails) |
| Slew, capacitance and fanout | within each limit | within | sign-off electrical |
| Global route overflow | 0 | 0, 8.68 m of wire before the ECO | global route |
| Detailed route violations | 0 | 0 router markers, 0 antenna nets, 0 open nets after each ECO and closing pass; the sign-off's routing check passes | router; sign-off routing |
| DRC on GDS | 0, no waiver | clean | sign-off DRC |
| LVS | clean | clean (SRAMs as black boxes) | sign-off LVS |
| Static IR drop at 1.25 x peak | at most 2% | own solve on the metal's own resistance: VDD 1.92%, VSS 1.91%; the sign-off's solver: 1.32% and 1.28% | own script on the sign-off run's power table and files |
| Grid electromigration at 1.25 x peak | within 60% of the LEF DC limit | own solve: Metal1 0.818, Metal5 0.627, TopMetal1 0.399, vias within; on the solver's files Metal5 0.909 and the rest within, except its Metal1 pieces at 1.083, a fault of its pin model, open in signoff/pending; clock trunks within | own script |
| Utilisation over the L | 52% | 55.98% on the fixed outline, with 3,712 antenna diodes (run seventeenth-pass, without them: 55.12%) | own script (fails) |
| Antenna ratio on the GDS, SRAMs' own wires and gates included | at most 200 (the technology LEF's cumulative ratio) | no marker in the deck's 31 rules (run seventeenth-pass: 10 nets over, up to 238) | own script |

Surviving mutants (draw of commit 0f3317a, the same in runs twelfth-pass to nineteenth-pass). Six survive. Five are judged
unobservable at the ports by argument, which is not a proof:

- bit 11 of an inner entry of the integrator's new exhaust pressure chain,
  and bit 5 of solve stage 0's `iterate_4`, inverted on load: each register
  is loaded once and read two edges later, so the inversion applies twice
  and cancels;
- the sequencer's `state_due` and the map index's `solve_valid` without
  reset: the only change is one load, at the first edge of a reset, into data
  registers that every issue reloads before they are read;
- the turbine flow chain shifting without its valid bit: the wrong value
  reaches only the turbine flow of state word 1, which nothing reads.

The sixth, the map index's reset copy stuck at 1, is caught only by the
RTL's assertions. The map index is then never cleared, so a pass issued in
the cycle before a core reset asserts reaches the interpolator and the first
solve stage just after they leave the reset. The integrators take the valid
bit of a pass from their own chain, which the sequencer starts, so the pass
writes neither state nor a result. With assertions live the integrators'
check of the solve output against their own chain fails in the core_reset
run (`make check-assertions`), but the sign-off's mutant runs have no
assertions, and no port-level test for it has been found.

The port traces and randomised runs that backed these arguments were made on
the RTL of 8fe54dd and have not been repeated.

Known weaknesses: the compressor, turbine and throttle flows of state word 1
are written back but never read, by the model or at a port, so a fault in
their write-back cannot be seen. Removing the first-issue wait on map
writes is not caught, because such a write lands before the first state
read anyway.
A ring load that met the snapshot reload after a minimum-length core reset
could be marked valid with a torn snapshot, because the ring judged the
acknowledge one ring edge after the load, which the synchroniser shows as
it stood one edge before. The bench run `capture_reload` showed it on the
RTL of 8fe54dd (a three-edge reset at every clk edge from 6 cycles before
to 24 after a capture, at each clk phase of the capture's ring edge). The
ring now needs the acknowledge at both edges after the load, and the run
passes. A zero-delay simulation cannot tear the word itself, so the run
judges the hazard from neighbouring reset positions that read different
snapshots while both are marked valid.

The runs `capture_step` and `bist,bist_tick` check two outcomes of
doc/interface.rst that no run exercised before: a status capture while a
step runs, and a ring update with `bist_run` whose load meets a tick.
`capture_step` failed on the table's first wording, which counted dropped
ticks up to the snapshot's loading edge. The sequencer registers
`step_tick` at its pin and counts a dropped tick one edge later, so the
table now says so and the run expects it there. The RTL is unchanged.

The tests `map_after_update` (run `bist,bist_tick,map_after_update`) and
`tick_before_load` (run `ring,copy_boundary,tick_before_load`) check three more outcomes
from the interface document's Where requests meet. Map words stream through a ring update at each of three clk
phases of its ring edge, and the last word is the one taken at the edge after
which `map_ready` falls. With `bist_run` clear, a step reads that word back
and runs on the new configuration. With `bist_run` set, `map_ready` stays low
for a whole March C-, the status shows BIST passed, and the next step reads
every SRAM as 0. A tick at the word's edge or the edge after it starts a step
on the old configuration, and the following step runs on the new one, each
checked against the model. Both tests pass on the unchanged RTL.

The block is one level, so flat timing across a hierarchy does not apply.

## Own checks

The sign-off command is the project's sign-off. These scripts cover what
it does not measure, and each was seen to fail on a damaged input.

| Check | Command | What it judges |
|---|---|---|
| Live assertions | `make check-assertions` | every bench run with the RTL's assertions on, which the sign-off bench leaves off |
| Four-state run | `make check-xprop` | Icarus from X, no control output unknown after reset |
| Solve product | `make check-solve-product` | the solve stages' shared multiplier, sum plus carry and its final add, against x * y for all 2^32 operand pairs |
| Scan flush | `make check-scan` | patterns through all eight chains of the scan-inserted netlist |
| Clock tree | `make check-clock-tree` | insertion delay (3.0 ns) and skew over every sink, SRAM clock pins included |
| Clock slew | `make check-clock-slew` | clock pin slew at the slow, typical and fast corners on the tree's placement estimate, at most 150 ps at the typical corner |
| Reset paths | `make check-reset-paths` | one core reset copy per unit, and the clear-arc paths from the copies to the SRAM and clock gate enables and to `act_ready`, `map_ready` and `res_valid` within their output delays, with the tree's clocks propagated once it is built |
| IR sources | `make check-sources` | the sign-off configuration's supply sources against the grid's taps |
| Utilisation | `make check-utilisation` | cells and SRAMs over the L core (52%), and the outline that 52% needs |
| IR and EM | `make check-power` | drop per rail and current per layer and via layer at 1.25 times peak, judged on the sign-off's IR files and on a solve of the whole grid on the metal's own resistance from the sign-off's power table (the solver's Metal1 pieces reported, not judged), clock trunks included, and the current of each supply tap; `make signoff` also runs its damaged copies |
| Antennas on the GDS | `make check-antenna` | the kit's antenna rule on the final GDS, with the SRAMs' own wires and gates, by a copy of the kit's deck made at run time that counts a layer's metal only while no diode or driver joins the gate through that layer; at most 200 times the gate area on every layer (`make check-antenna-fault` runs it on three small layouts) |
| Hand-off views | `make check-views` | each view read back by the tool that takes it: the abstract against the database, the Liberty as a black box at three corners, the SPEF on the final database, the SDC with the netlist, the GDS's top cell and notch |
| Pin order | `make pin-order` | writes doc/pin_order.csv from the final database, and fails on a port missing from the interface's table or on the wrong edge |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mvem` is the top |
| tb/ | the top-level testbench (eighteen tests in twelve runs), the scan flush and four-state benches |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated vectors (see each folder's README.txt) |
| tests/solve_product/ | the Verilator harness of the solve product check |
| constraints/ | SDC by mode, arranged by clock and interface |
| flow/ | synthesis settings and the Tcl stages of the back end |
| scripts/ | the stage runner and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and open items |
| runs/ | the table of runs and the records of the runs that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts, Yosys with the slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and SciPy
(the own power check's grid solve), and the IHP SG13G2 kit, and the machine's `signoff` command, which is the project's sign-off.
Only a SIGNOFF PASS signs the block off.

## Building

    make synth          # synthesis
    make place          # floorplan, pins, scan replacement, grid, placement and repair
    make layout         # clock tree, shift hold, SRAM diodes, routing, ECO, closing passes, final database, views and GDS
    make handoff        # GDS, abstract, Liberty at three corners, netlist, SPEF and SDC in build/handoff
    make em-ir-report   # the electromigration and static drop tables from the whole sign-off run
    make signoff        # layout, the whole sign-off run and the own checks, listing every miss
    make ci             # what CI runs (see .ci/run)
    make synth-size     # cell counts at one, two and three solve stages

Each stage saves its database under build/flow and is redone when the content
of its inputs changes. Each routing stage stops on a net whose pins its wire
does not join (`make check-opens` runs the same test on any database),
because the router ended run fifth-eco with no marker and the clock trunk
cut. The sign-off's routing check judges the routed block. `make signoff` takes hours, so it runs outside CI.
The ECO routes the repaired nets globally again from scratch where the
installed router's incremental route aborts (GRT-0183). That fallback got
past the abort on a copy of run eighth-rerun, but the route after its
antenna repair then failed (runs/eighth_pass.rst). Runs ninth-pass,
tenth-eco and tenth-pass did not need it. A stage's input hash holds the
absolute paths of its inputs, so a build folder moved to another path is
rebuilt from synthesis.

The test command is `.ci/run`, which runs `make ci`.
