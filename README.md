# Cubeb-MVEM

Cubeb-MVEM is the turbocharger and mean-value air-path model engine of an
engine hardware-in-the-loop simulator ASIC. The block `mvem` steps 64 air-path
instances per model step: it reads each instance's state from a ping-pong pair
of SRAMs, looks up compressor and turbine maps by bilinear interpolation,
solves the throttle flow against intake manifold pressure in unrolled
fixed-point stages, and integrates shaft speed and the manifold volumes. It is
one flat block in IHP SG13G2 at 133 MHz with 14 SRAMs, on an L-shaped outline.

![final layout, run seventeenth-pass](runs/seventeenth_pass/seventeenth_pass.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and word formats in [doc/interface.rst](doc/interface.rst),
the plan reviews in [doc/design_review.rst](doc/design_review.rst), and the
notes for chip integration in [doc/integration.rst](doc/integration.rst),
with the pin order and the grid's current tables beside them.

## State

The block is **not signed off**, although the sign-off command passes it.
The block of record is run seventeenth-pass (runs/seventeenth_pass.rst):
`make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` in the clone of run
sixteenth-pass at 4141c2a, which kept every stage through the ECO passes by
its stamp and laid out the closing stages of 9b8479c on the RTL of b61ec3b,
with the sequencer's `act_ready` fix. The sign-off's verdict is SIGNOFF
PASS: 28 checks pass, setup among them at +0.020 ns and hold at +0.050 ns.
Four of the project's own checks fail, all in signoff/pending:

- clock insertion delay: six registers of the integrator reach 3.014 ns
  against 3.0 ns, behind the largest delay cell of the skew stage, which
  does not yet hold a leaf to the limit;
- the clear-arc paths from the reset copies into the SRAM enables,
  -0.052 ns through two hold delay cells into `u_flow[0]`'s BIST write
  enable. The paths into `act_ready`, `map_ready` and `res_valid` meet
  their output delays (+0.425 ns at `res_valid`);
- utilisation, 55.12% against 52%;
- antennas on the GDS, below.

The GDS of run seventeenth-pass also breaks the kit's antenna rule, which
the sign-off's check does not see inside the SRAMs. The own strict check
(`make check-antenna`) finds 10 nets over 200 times their gate area, six
into SRAM inputs (up to 238 on Metal2 at `u_state1`) and four into
standard cells at 200.1 to 201.2 (runs/eighteenth_pass.rst). The same
diodes added by an ECO to the closed block passed the strict check with no
marker, but the reroute took setup to -1.468 ns. The flow now places a
diode beside every SRAM input and every gate that an SRAM output drives
before global routing, and beside every gate within 20% of a limit after
detailed routing. That flow has not yet been run to sign-off (it read
-0.913 ns at global route, against -0.769 ns without the diodes), so the
block of record was made by the flow before it.

Grid electromigration passes the own power check, which judges the Metal1
rails on their own metal. The grid solver's currents for the rail pieces
read Metal1 at 1.203 times the derated limit, because the solver joins each
cell's supply pin to every rail node under it through 1 mOhm
(runs/rail_current.rst). That reading stays open in signoff/pending as a
fault of the tool, and no solve with the rails' true resistance was run.

Against run sixteenth-pass, setup went from -0.131 to +0.020 ns and the
sign-off from OPEN to PASS, and clock insertion rose from 2.798 to
3.014 ns. Run twelfth-pass (runs/twelfth_pass.rst), on the RTL before the
fix, reached -0.059 ns.

The integration notes, the pin order, the electromigration and drop report
and runs/signoff.csv describe run seventeenth-pass.

Release 1.0 (doc/release.rst) went out from run ninth-pass.

RTL freeze was declared at commit 8fe54dd, and every later RTL change
carries a reason from a report, a review or a failing test. Synthesis of
b61ec3b gives 66,301 logic cells, buffers and ties aside, and 14 SRAMs,
about twice the plan's estimate of 31,000 cells (runs/size.rst,
runs/booth.rst). The outline is fixed at 2341.44 x 2336.04 um
(5,469,697 um2, within the specification's 5,470,000 um2), and cells fill
55% of the L against the 52% that set it.

## Targets

Figures are from run seventeenth-pass (9b8479c) unless a row says otherwise.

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
| Setup WNS, func, slow corner | 0 (5% mark -0.375 ns) | +0.020 ns (TNS 0) | sign-off slack |
| Hold, both corners, both modes | 0 | met (+0.050 ns at the fast corner) | sign-off slack |
| Reset bound (2.5 ns) | 0 | met | sign-off slack |
| Clock insertion delay | at most 3.0 ns | 3.014 ns on six registers of the integrator behind one skew stage delay cell, next 2.793 ns; skew 1.118 ns; SRAM clock pins up to 2.638 ns, on the final SPEF at the slow corner with the late derate (2.798 ns in run sixteenth-pass) | own script |
| Clock slew at the typical corner | at most 150 ps | within (clocks check passes) | sign-off clocks |
| Reset clear paths to the SRAM and clock gate enables and to `act_ready`, `map_ready` and `res_valid` | 0 | -0.052 ns over 104 pins with the tree's clocks propagated, into `u_flow[0]`'s BIST write enable through two hold delay cells; the three ports meet it (+0.425 ns at `res_valid`) | own script |
| Slew, capacitance and fanout | within each limit | within | sign-off electrical |
| Global route overflow | 0 | 0, 8.63 m of wire before the ECO | global route |
| Detailed route violations | 0 | 0 router markers, 0 antenna nets, 0 open nets after each ECO and closing pass; the sign-off's routing check passes | router; sign-off routing |
| DRC on GDS | 0, no waiver | clean | sign-off DRC |
| LVS | clean | clean (SRAMs as black boxes) | sign-off LVS |
| Static IR drop at 1.25 x peak | at most 2% | VDD 1.31%, VSS 1.38% (the VSS figure adds the rails' own resistance within each span to the solver's voltages at the stacks) | own script on the sign-off run's files |
| Grid electromigration at 1.25 x peak | within 60% of the LEF DC limit | Metal1 rails at 0.863 at most, judged span by span on their own metal (the solver's rail pieces read 1.203, a fault of its pin model, open in signoff/pending); Metal5 up to 0.902 (u_state0's strap at the north-west tap); vias and TopMetal1 within; clock trunks at most 0.150 | own script |
| Utilisation over the L | 52% | 55.12% on the fixed outline | own script |
| Antenna ratio on the GDS, SRAMs' own wires and gates included | at most 200 (the technology LEF's cumulative ratio) | 10 nets over: 238, 226 and 224 into SRAM inputs, three more into SRAMs at 200 to 204, four into standard cells at 200.1 to 201.2 (run seventeenth-pass's layout rebuilt in run eighteenth-pass) | own script |

Surviving mutants (draw of commit 0f3317a, the same in runs twelfth-pass to seventeenth-pass). Six survive. Five are judged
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
| IR and EM | `make check-power` | drop per rail and current per layer and via layer at 1.25 times peak, the Metal1 rails span by span on their own metal, clock trunks included, and the current of each supply tap |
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
