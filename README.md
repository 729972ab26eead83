# Cubeb-MVEM

Cubeb-MVEM is the turbocharger and mean-value air-path model engine of an
engine hardware-in-the-loop simulator ASIC. The block `mvem` steps 64 air-path
instances per model step: it reads each instance's state from a ping-pong pair
of SRAMs, looks up compressor and turbine maps by bilinear interpolation,
solves the throttle flow against intake manifold pressure in unrolled
fixed-point stages, and integrates shaft speed and the manifold volumes. It is
one flat block in IHP SG13G2 at 133 MHz with 14 SRAMs, on an L-shaped outline.

![placed layout](runs/trial/placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and word formats in [doc/interface.rst](doc/interface.rst),
and the plan review in [doc/design_review.rst](doc/design_review.rst).

## State

The trial netlist is built: RTL of every unit, the reference model, the
self-checking testbench, constraints for both modes and the flow through
placement and timing repair. The block is **not signed off**. It has not been
routed, and the clock tree, routing, GDS and the whole sign-off run are the
next work. RTL freeze has not been declared.

The netlist is about twice the
planned size (runs/size.rst), and placed timing misses the 5% mark by
0.8 ns on the shared multipliers' ripple final adders (runs/trial.rst). Six mutants survive the bench and are listed below.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Step issue, settled (`bench_step_cycles`) | at most 128 cycles | 128 | bench, commit 36c5355 |
| Surge recirculations (`bench_surge_recirculations`) | at least 64 | 97 | bench, commit 36c5355 |
| Surge issue (`surge_issue_cycles`) | recorded | 150 (344 - 2 x 97) | bench, commit 36c5355 |
| Step latency, tick to first result | recorded | 35 cycles | bench, commit 36c5355 |
| Mutants caught, all modules | 26 of 30 | 26 of 30 | mutants, commit 29ce67c |
| Mutants caught, control logic | 14 of 20 | 18 of 20 | mutants, commit 29ce67c |
| Coverage, lines and branches | 90% each | 99.2% and 98.0% | coverage, commit 85ed654 (not yet in CI) |
| Logic cells at two stages | about 31,000 planned (limit 62,000) | 60,947, buffers and ties aside | first synthesis, runs/size.rst |
| SRAMs | 14 | 14 | synthesis |
| Placed setup WNS, func, slow corner | -0.375 ns (5% mark) | -1.193 ns (TNS -53.5 ns), open | run trial-2, runs/trial.rst |
| Clock insertion delay | at most 3.0 ns | not built yet | |
| Static IR drop at 1.25 x peak | at most 2% | not run yet | |
| Grid electromigration at 1.25 x peak | within 60% of the LEF DC limit | not run yet | |
| Utilisation over the L | 52% | 53.1% after placement and repair, open | run trial-2 |

Surviving mutants, each still to be answered by a better test: a carried b bit
in solve stage 1 (`coefficient_b_3[8]`), the unreset first stage of the
capture request synchroniser, the sequencer's `state_due` without reset, a
constant bit in the integrator's compressor flow select, the integrator's
turbine efficiency load condition, and the map index's `solve_valid` without
reset.

The block is one level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `mvem` is the top |
| tb/ | the top-level testbench, eleven runs |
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
    make ci             # what CI runs (see .ci/run)
    make synth-size     # cell counts at one, two and three solve stages

Each stage saves its database under build/flow and is redone when the content
of its inputs changes. `make signoff` runs the stages that exist and then the
whole sign-off; the clock tree, routing and final stages are not written yet.

The test command is `.ci/run`, which runs `make ci`.
