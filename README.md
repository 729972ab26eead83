# Cubeb-MVEM

Cubeb-MVEM is the turbocharger and mean-value air-path model engine of an
engine hardware-in-the-loop simulator ASIC. The block `mvem` steps 64 air-path
instances per model step: it reads each instance's state from a ping-pong pair
of SRAMs, looks up compressor and turbine maps by bilinear interpolation,
solves the throttle flow against intake manifold pressure in unrolled
fixed-point stages, and integrates shaft speed and the manifold volumes. It is
one flat block in IHP SG13G2 at 133 MHz with 14 SRAMs, on an L-shaped outline.

![final layout, run fourth-pass](runs/fourth_pass/fourth_pass.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and word formats in [doc/interface.rst](doc/interface.rst),
the plan reviews in [doc/design_review.rst](doc/design_review.rst), and the
notes for chip integration in [doc/integration.rst](doc/integration.rst),
with the pin order and the grid's current tables beside them.

## State

The block is **not signed off**. The flow runs from synthesis to GDS and
hand-off views, and the whole sign-off has been run on the routed block of
run fourth-pass (runs/fourth_pass.rst): run third-pass's detailed route
(RTL 8fe54dd) taken through the ECO, which repairs on extracted parasitics
and routes the whole block again, the final database, GDS and `signoff run
signoff/mvem.toml --record`. The verdict is SIGNOFF FAIL. Bench, coverage,
mutants, equivalence to the RTL, netlist simulation with memory BIST,
crossings, antenna, LVS, static IR and power pass. Setup misses by
2.315 ns on the interpolator lanes, recovery by 0.328 ns, hold by 0.004 ns
at the fast corner and by 0.148 ns in shift, 89 slew and 58 capacitance
pins are over, 132 ports meet logic with no buffer, and clock slew at the typical corner is 301 ps. The DRC
and the routing check fail only at the result pins, which lie between
Metal2 tracks (M2.b 16). These items are open in signoff/pending with
their figures, and runs/signoff.csv holds the run's figures. The own IR
and EM script passes drop (1.46% and 1.51% at 1.25 x peak) and fails
Metal1 rail current, because the sign-off run's power is 166 mW against
the plan's first estimate of 85 mW. The rails carried current across from
the narrow straps into the feeders and tap pairs. The grid now joins the
rails to the narrow straps only and has denser Metal5, and laid over run
fourth-pass's routing it passes the script (runs/grid_em.rst). It has not
been placed and routed yet.

Run fifth-pass (runs/fifth_pass.rst) took the frozen RTL through the
current flow, which repairs timing at global route and puts the pins on
their tracks, without the ECO. Its router ended with no marker, the
routing check passes, and only 1 slew and 27 capacitance pins are over,
but setup (-3.122 ns) and hold (-0.107 ns) came out worse, so run
fourth-pass stays the whole sign-off run of record.

The ECO now extracts in a session that saves no database, repairs shift
hold and then func on the routed block, and routes only the nets that the
repair changed (runs/incremental_eco.rst). On run fifth-pass's routed block
it took 58 minutes at 4 threads with no router marker and no antenna net,
and the sign-off's slack check gave setup -2.882 ns, recovery -0.056 ns and
hold -0.018 ns at the fast corner in both modes (run fifth-eco). The
sign-off's routing check then found the clock trunk open where the
router rerouted part of its Metal5 run, so that result is not used yet.

RTL freeze is declared at commit 8fe54dd. Later RTL changes need a reason
from a report, a review or a failing test. Commit f765d27 adds register
stages to the interpolator and the integrators for the setup misses of runs
fourth-pass and fifth-pass, and keeps the completion latency at two stages.
No layout has been run on it yet. The frozen RTL gives 87,234
cells of 1,292,996 um2 and 14 SRAMs of 780,223 um2 in the final database
of run fourth-pass, 50.22% of the L core of the 2376.96 x 2381.40 um die;
52% would need a die of 2336.60 x 2340.97 um (`make check-utilisation`).
The netlist is about twice the plan's estimate of 31,000 cells
(runs/size.rst, runs/booth.rst).

The outline is now fixed at 2341.44 x 2336.04 um (5,469,697 um2, within
the specification's 5,470,000 um2), which is the 52% outline above snapped
to whole sites and rows (runs/synthesis_delay.rst). The IR sources in
signoff/mvem.toml are the grid's taps on that outline. `make check-sources`
compares them with the taps that the grid stage placed, in CI and before
the sign-off run.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Step issue, settled (`bench_step_cycles`) | at most 128 cycles | 128 | bench, commit 0f3317a |
| Surge recirculations (`bench_surge_recirculations`) | at least 64 | 192 (every instance takes four passes) | bench, commit 0f3317a |
| Surge issue (`surge_issue_cycles`) | at most 128 | 128 (512 - 2 x 192), no idle slot | bench, commit 0f3317a |
| Step latency, tick to first result | L + 3 = 35 cycles, checked exactly | 35 cycles | bench, commit 0f3317a |
| Bench on the synthesised and final netlists, memory BIST included | every run | 22 of 22 | gatesim, run fourth-pass |
| Mutants caught, all modules | 26 of 30 | 27 of 30 | mutants, commit 0f3317a (27 of 30 at cf54dd3 and on the RTL of 8fe54dd) |
| Mutants caught, control logic | 14 of 20 | 17 of 20 | mutants, commit 0f3317a (18 of 20 at cf54dd3, before the reset copies; 17 of 20 at 8fe54dd) |
| Coverage, lines and branches | 90% each | 99.5% and 98.7% | coverage, commit 0f3317a (99.5% and 99.0% at cf54dd3) |
| Logic cells at two stages, buffers and ties aside | 62,000 planned in the limits, at most 93,000 (the plan estimated about 31,000) | 64,580 | synthesis of commit f765d27 (62,038 at 8fe54dd, 56,966 at f25f721, which the sign-off size check passed) |
| SRAMs | 14 | 14 | synthesis |
| Setup WNS, func, slow corner | 0 (5% mark -0.375 ns) | -2.315 ns, TNS -183.6 ns after the ECO (third-pass-final without repair: -2.617 ns) | sign-off, run fourth-pass (RTL 8fe54dd) |
| Hold, both corners | 0 | func met at the slow corner, -0.004 ns fast (1 endpoint); shift -0.148 ns (scan_in[3], 2 endpoints) | sign-off, run fourth-pass |
| Clock insertion delay | at most 3.0 ns | 2.89 ns, skew 0.81 ns over registers and SRAM clock pins, extracted with the slow corner's capacitance (2.76 ns and 0.76 ns on the nominal SPEF) | own script, run fourth-pass (runs/timing_correlation.rst) |
| Reset to SRAM and clock gate enable paths | 0 | -0.683 ns with the slow corner's capacitance (-0.152 ns on the nominal SPEF, -1.65 ns before the ECO) | own script, run fourth-pass (runs/timing_correlation.rst) |
| Global route overflow | 0 | 0 | run third-pass |
| Detailed route violations | 0 | 46 router markers after the ECO's second route and antenna loop; the sign-off routing check finds 8, all at the result pins (run fifth-pass, pins on tracks: 0 markers, routing check clean) | router and sign-off, runs fourth-pass and fifth-pass |
| DRC on GDS | 0 | M2.b 16, all at the result pins (third-pass-final also had 74,697 minimum-area markers from ordered wires, now gone) | sign-off, run fourth-pass |
| LVS | clean | clean (SRAMs as black boxes) | sign-off, run fourth-pass |
| Static IR drop at 1.25 x peak | at most 2% | VDD 1.46%, VSS 1.51% (166.6 mW at peak); this commit's grid over the same routing 1.19% and 1.23% | own script on the sign-off run's files, run fourth-pass |
| Grid electromigration at 1.25 x peak | within 60% of the LEF DC limit | Metal1 rails up to 1.55 times (386 segments), Metal5 up to 1.25 times (5); vias and TopMetal1 within; clock trunks at most 0.10. This commit's grid laid over the same routing: Metal1 0.84, Metal5 0.96, none over ([runs/grid_em.rst](runs/grid_em.rst)) | own script, run fourth-pass |
| Utilisation over the L | 52% | 50.22% (52% needs 2336.60 x 2340.97 um) | own script, run fourth-pass |

Surviving mutants (draw of commit 0f3317a). Six survive. Five are judged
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

The block is one level, so flat timing across a hierarchy does not apply.

## Own checks

The sign-off command is the project's sign-off. These scripts cover what
it does not measure, and each was seen to fail on a damaged input.

| Check | Command | What it judges |
|---|---|---|
| Live assertions | `make check-assertions` | every bench run with the RTL's assertions on, which the sign-off bench leaves off |
| Four-state run | `make check-xprop` | Icarus from X, no control output unknown after reset |
| Scan flush | `make check-scan` | patterns through all eight chains of the scan-inserted netlist |
| Clock tree | `make check-clock-tree` | insertion delay (3.0 ns) and skew over every sink, SRAM clock pins included |
| Clock slew | `make check-clock-slew` | clock pin slew at the slow, typical and fast corners on the tree's placement estimate, at most 150 ps at the typical corner |
| Reset paths | `make check-reset-paths` | one core reset copy per unit, and the clear-arc paths from the copies to the SRAM and clock gate enables |
| IR sources | `make check-sources` | the sign-off configuration's supply sources against the grid's taps |
| Utilisation | `make check-utilisation` | cells and SRAMs over the L core (52%), and the outline that 52% needs |
| IR and EM | `make check-power` | drop per rail and current per layer and via layer at 1.25 times peak, clock trunks included, and the current of each supply tap |
| Hand-off views | `make check-views` | each view read back by the tool that takes it: the abstract against the database, the Liberty as a black box at three corners, the SPEF on the final database, the SDC with the netlist, the GDS's top cell and notch |
| Pin order | `make pin-order` | writes doc/pin_order.csv from the final database, and fails on a port missing from the interface's table or on the wrong edge |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mvem` is the top |
| tb/ | the top-level testbench (twelve runs), the scan flush and four-state benches |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated vectors (see each folder's README.txt) |
| constraints/ | SDC by mode, arranged by clock and interface |
| flow/ | synthesis settings and the Tcl stages of the back end |
| scripts/ | the stage runner and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and open items |
| runs/ | the table of runs and the records of the runs that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts, Yosys with the slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit, and the machine's `signoff` command, which is the project's sign-off.
Only a SIGNOFF PASS signs the block off.

## Building

    make synth          # synthesis
    make place          # floorplan, pins, scan replacement, grid, placement and repair
    make layout         # clock tree, shift hold, routing, ECO, final database, views and GDS
    make handoff        # GDS, abstract, Liberty at three corners, netlist, SPEF and SDC in build/handoff
    make em-ir-report   # the electromigration and static drop tables from the whole sign-off run
    make signoff        # layout, the whole sign-off run and the own checks, listing every miss
    make ci             # what CI runs (see .ci/run)
    make synth-size     # cell counts at one, two and three solve stages

Each stage saves its database under build/flow and is redone when the content
of its inputs changes. `make signoff` takes hours, so it runs outside CI.

The test command is `.ci/run`, which runs `make ci`.
