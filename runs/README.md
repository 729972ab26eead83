# Runs

| Run | Commit | Stage reached | WNS func slow (ns) | TNS (ns) | Hold slow (ns) | Overflow | DRC | Std-cell area (um2) | Utilisation over the L |
|---|---|---|---|---|---|---|---|---|---|
| [trial-dp](trial.rst) | d136b40 | detail placement, before repair | -5.352 | -357.0 | -0.387 | not routed | not routed | about 1,240,000 (estimate) | 44.0% placed |
| [trial](trial.rst) | working tree of the trial commit | timing repair | -1.714 | -62.5 | -0.214 | not routed | not routed | about 1,254,000 (estimate) | 43.9% placed, 51.9% estimated after the tree and repairs |
| [trial-2](trial.rst) | f5a2823 | timing repair with rebuffer chains removed | -1.193 | -53.5 | -0.295 | not routed | not routed | not recorded | 53.1% placed |
| [booth](booth.rst) | f25f721 | timing repair | -1.046 | -50.6 | -0.301 | not routed | not routed | 1,241,347 | 51.3% placed |
| [first-pass](first_pass.rst) | d5d00d9 | clock tree; global route failed | -1.191 | -48.1 | +0.071 | 394 | not routed | 1,328,629 | 53.51% after the tree |
| [second-pass](second_pass.rst) | RTL f25f721, flow 921fb87 | global route; detailed route stopped (1,051 violations after iteration 8) | -1.510 after the tree, -2.045 at global route | -94.6, -373.3 | +0.154 after the tree, -0.151 at global route | 0 | not finished | 1,328,017 | 51.72% after global route |
| [operands](second_pass.rst) | 8fe54dd (scratch build) | timing repair | -0.417 | -2.38 | -0.172 | not routed | not routed | 1,220,641 | not measured |
| [third-pass](third_pass.rst) | RTL 8fe54dd, flow 30d52c7 (router capped at 24 iterations) | detailed route, 26 violations; ECO stopped on DRT-1010 | -0.547 after the tree, -1.581 at global route | -2.9, -229.0 | +0.096 after the tree, -0.126 at global route | 0 | 26 router markers | 1,286,834 (cells at global route) | 50.08% after global route |
| [third-pass-final](fourth_pass.rst) | flow 146ea20 with ECO_REPAIR = 0 (scratch build) | final database, GDS, whole sign-off (FAIL) | -2.617 extracted | -258.2 | -0.161 (fast -0.127) | 0 | 26 router markers; DRC M2.b 8, M3.b 1, minimum area 74,697 from ordered wires | 1,288,130 | 50.11% |
| [fourth-pass](fourth_pass.rst) | RTL 8fe54dd, flow 146ea20 | ECO repair and second route, final database, GDS, whole sign-off with --record (FAIL: slack, electrical, clocks, routing, DRC) | -2.315 (sign-off), -1.797 (flow report) | -183.6 | met slow, -0.004 fast, -0.148 shift | 0 | 46 router markers; routing check 8 and DRC M2.b 16, all at the result pins | 1,292,996 | 50.22% |
| [fourth-pass-rc](timing_correlation.rst) | flow aa724e4, final stage only, on run fourth-pass's ECO database (scratch) | final database and flow report, corner capacitance as sign-off's | -2.315 (flow report and sign-off alike) | -190.1 (recovery included) | +0.062 slow, -0.004 fast | as fourth-pass | as fourth-pass | 1,292,996 | 50.22% |
| [fifth-grt](fifth_pass.rst) | flow of this commit's global route stage, on run fourth-pass's tree (scratch) | global route with timing repair | -1.452 at global route | -37.6 | +0.011 (fast +0.012) | 0 | not routed | not recorded | not measured |
| [fifth-pass](fifth_pass.rst) | RTL 8fe54dd, flow 2e83765 with ECO_REPAIR = 0 (scratch) | final database, GDS; sign-off of routing, antenna, slack, electrical, clocks, LVS, power and IR only | -3.122 (sign-off), -2.626 (flow report) | -117.2 | -0.066 slow, -0.107 fast, -0.204 shift | 0 | 0 router markers; routing check clean; DRC not run | 1,317,808 | 50.83% |
| [grid-em](grid_em.rst) | grid of this commit laid over run fourth-pass's final database (scratch) | power and IR sign-off only | not timed | - | - | 0 in a scratch global route | not run | 1,292,996 (run fourth-pass) | 50.22% (run fourth-pass) |
| [placement-by-unit](placement_by_unit.rst) | RTL 8fe54dd, flow of this commit (scratch, one thread a run) | timing repair on both grid databases with seeded units; clock tree on run fourth-pass's and a seeded placement | -0.684 and -2.043 seeded (flow: -1.481 and -1.122); -0.557 after the tree | -3.1 and -14.4 seeded; -3.1 after the tree | -0.284 and -0.388 seeded; +0.096 after the tree | not routed | not routed | 1,218,600 and 1,210,887 | not measured |
| [synth-area](synthesis_delay.rst) | RTL 8fe54dd, flow a176580, fixed outline and port buffers (scratch, 2 threads) | timing repair | -0.604 | -1.5 | -0.227 (fast -0.087) | not routed | not routed | 1,223,713 | 50.26% placed |
| [synth-speed](synthesis_delay.rst) | as synth-area with ABC_AREA = 0 (scratch) | timing repair | -1.393 | -106.3 | -0.167 (fast -0.066) | not routed | not routed | 1,434,530 | 55.55% placed |
| [synth-noabc](synthesis_delay.rst) | as synth-area with SYNTH_ARGS = -booth -noabc (scratch) | timing repair | -1.068 | -4.7 | -0.258 (fast -0.126) | not routed | not routed | 1,268,917 | 51.40% placed |
| [fifth-eco](incremental_eco.rst) | run fifth-pass's detailed route, ECO of this commit (scratch, 4 threads) | incremental ECO (58 minutes), final database; sign-off of slack, routing, antenna, electrical and clocks only | -2.882 (sign-off), -2.386 (flow report) | -89.2 | +0.056 slow, -0.018 fast, shift -0.018 fast | not measured | 0 router markers, 0 antenna nets; routing check 1 open (clock trunk); DRC not run | not measured | not measured |
| [fifth-eco-fixed](eco_clock_open.rst) | run fifth-eco's func stage replayed from its shift database with the scripts that ran (efa148a), then its routes again with the trunks' wires FIXED (scratch, 4 threads) | incremental route and antenna loop (3,242 s), final database; sign-off routing check only | not judged | - | - | not measured | 0 router markers, 0 antenna nets, 0 open nets (run fifth-eco: the clock trunk open); routing check: every item passes; DRC not run | not measured | not measured |
| [sixth-probe](sixth_pass.rst) | main checkout between 43c1eca and 04b33b6, 4 threads | clock tree stopped on RSZ-3009 (hold repair at a port's don't-touch buffer) | -0.211 after placement repair, -0.565 in the tree's repair | -1.0 | not reached | not routed | not routed | 1,283,777 placed | not measured |
| [sixth-pass](sixth_pass.rst) | d9f3403, shift hold on from d3d05f3 (clean clone, 8 threads) | global route stopped on GRT-0116 | -0.249 after placement repair, -0.555 after the tree | -4.0, -1.6 | +0.179 after the tree (fast +0.052) | 1,719 | not routed | 1,404,605 after the tree | 54.80% after the tree |
| [sixth-pass-route](sixth_pass.rst) | RTL d9f3403; global route 229607e, detailed route 84d514e, final stage 47cbe25 with ECO_REPAIR = 0 (clean clone, 8 threads) | final database; whole sign-off with --record cut off before DRC, LVS and the own checks (machine replaced) | -0.776 at global route, -1.165 final (flow and sign-off) | -25.5, -55.7 (sign-off) | -0.208 slow, -0.273 fast (sign-off) | 0 | 0 router markers, 0 antenna nets; routing check items pass; DRC not finished | not recorded | about 55.7% at global route |
| [sixth-eco](sixth_pass.rst) | ECO with repair of 47cbe25 on a copy of run sixth-pass-route's routed database (8 threads) | ECO route, cut off at 25 markers (machine replaced) | -0.727 repaired estimate | -25.2 | fast -0.050 | not measured | not finished | not measured | not measured |
| [sixth-congestion](sixth_congestion.rst) | run sixth-pass's tree database, global route settings of this commit (scratch, 2 threads) | global route only, no repair | not timed | - | - | 0 (1,719 with the run's settings) | not routed | as sixth-pass | as sixth-pass |
| [seventh-probe](sixth_pass.rst) | 4812e03 (clean clone, 4 threads; placement repair from 266ccf4) | global route with repairs | -0.676 after placement repair, -0.895 after the tree, -1.482 at global route | -21.1, -9.8, -385.6 | +0.183 after the tree (fast +0.050), +0.166 at global route (fast 0.000) | 0 | not routed | 1,443,578 at global route | 55.78% at global route |
| [carry-save](carry_save.rst) | RTL f406681 (worktree build, 3 threads) | clock tree | -0.185 after placement repair, -0.106 after the tree | -0.8, -0.8 | +0.200 after the tree (fast +0.051) | not routed | not routed | 1,413,702 after the tree | 55.03% after the tree |
| [seventh-pass](seventh_pass.rst) | 81e0d72 (clean clone, `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | whole flow, ECO, final database, GDS, views, whole sign-off with --record (FAIL: slack, electrical; clocks on a stale pending row) and own checks (clock tree, reset paths, utilisation, power fail) | -0.676 after placement repair, -0.895 after the tree, -1.482 at global route, -1.866 final (sign-off) | -21.1, -9.8, -385.6, -129.1 (sign-off) | met at every corner and mode (fast +0.045) | 0 | 0 router markers; routing check clean; DRC 0 | 1,461,797 | 56.24% |
| [seventh-eco-electrical](seventh_pass.rst) | run seventh-pass's shift database, ECO with electrical repair (scratch, 3 threads) | ECO, final database; sign-off slack, electrical, clocks | -2.089 final | -141.9 | fast +0.047 | - | 0 router markers | not measured | not measured |
| [seventh-eco-nobuffer](seventh_pass.rst) | as seventh-eco-electrical without the rebuffering pass (e52a9a6; scratch, 4 threads) | ECO, final database; sign-off slack, electrical, clocks | -1.625 final (sign-off); reset bound -0.578 | -101.4 | fast +0.047 | - | 0 router markers | not measured | not measured |
| [density-075](seventh_pass.rst) | run seventh-pass's grid database, PLACE_DENSITY = 0.75 (scratch, 3 threads) | global route stopped on GRT-0116 | -0.426 after placement repair, -0.593 after the tree | -8.8, -21.3 | +0.169 after the tree (fast +0.049) | 36 | not routed | not measured | not measured |
| [eighth-probe](seventh_pass.rst) | 97317dc (clean clone, 3 threads) | global route stopped on GRT-0116 | +0.008 after placement repair, -0.089 after the tree | 0, -0.2 | +0.210 after the tree (fast +0.050) | 27 | not routed | not measured | not measured |
| [seventh-eco-chains](seventh_pass.rst) | as run seventh-pass's ECO with electrical repair, rebuffering kept and chained rebuffers removed (scratch, 4 threads) | ECO stopped on GRT-0013 in remove_buffers | -1.384 estimate before the removal | -84.0 | - | - | not routed | not measured | not measured |
| [eighth-probe-grt](channel_congestion.rst) | run eighth-probe's shift hold database, the stage's first global route with -allow_congestion (scratch, 5 threads) | global route only | not timed | - | - | 27 (Metal5 22) at the straps by the map rows' inner ends | not routed | as eighth-probe | not measured |
| [chanend](channel_congestion.rst) | dc4c9d2, rail stacks left out at channel ends (worktree build, 8 threads) | global route stopped on GRT-0116 | -0.619 after the tree | -2.3 | +0.186 after the tree (fast +0.051) | 37 | not routed | not measured | not measured |
| [chan250](channel_congestion.rst) | as chanend with a 250 um map channel (worktree build, 4 threads) | global route stopped on GRT-0116 | -0.454 after the tree | -0.6 | +0.213 after the tree (fast +0.050) | 182, at the state channel's mouth | not routed | not measured | not measured |
| [chan3](channel_congestion.rst) | 31314ff, as chan250 with a 130 um state channel (worktree build, 4 threads) | tree; scratch global route | -0.125 after the tree | -0.1 | +0.180 after the tree (fast +0.050) | 60 (45 with Metal3 at 0.2) | not routed | not measured | not measured |
| [chan5](channel_congestion.rst) | as chan3 with a 160 um state channel (worktree build, 4 threads) | tree; scratch global route | -0.133 after the tree | -0.2 | +0.141 after the tree (fast +0.050) | 54 | not routed | not measured | not measured |
| [chan6](channel_congestion.rst) | a05ede4, as chan3 with the state channel at 30% density (worktree build, 4 threads) | global route with repairs | -0.530 after the tree | -1.3 | +0.197 after the tree (fast +0.050) | 0, wire 8.74 m | not routed | not measured | not measured |
| [seventh-eco-scan](seventh_pass.rst) | run seventh-pass's routed database, both ECO stages of 7f493bb with the shift stage's repair of the scan enable and test mode loads (scratch, 4 threads) | ECO, final database; sign-off slack, electrical, clocks | -1.630 final (sign-off); reset bound -0.524 | -97.5 | fast +0.043 | - | 0 router markers | not measured | not measured |
| [eighth-pass](eighth_pass.rst) | 6c5aad6 (clean clone, `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | ECO route, stopped in its antenna repair at the end of the working session | -0.378 after placement repair, -0.530 after the tree, -1.471 at global route, -2.403 routed, -1.429 ECO estimate | -4.6, -1.3, -52.2, -70.0, -47.7 | +0.197 after the tree (fast +0.050); routed func +0.129 (fast +0.030) | 0, wire 8.74 m | 0 router markers before the ECO | 1,010,731 synthesised | not measured |
| [chan7](eighth_pass.rst) | main after 9a9dc1e with a 40 um band along S1's pins outside the state channel's blockage (worktree build, 3 threads) | global route stopped on GRT-0116 | -1.332 after the tree | -16.0 | +0.225 after the tree (fast +0.051) | 4,733 over and beside the state banks | not routed | not measured | not measured |
| [state-flip](state_channel.rst) | 9d060e5 with S0 pins up (worktree build, 4 threads) | tree | -0.312 after placement repair, -0.587 after the tree | -0.8, -3.0 | +0.145 after the tree (fast +0.050) | not routed | not routed | not measured | not measured |
| [state-pins](state_channel.rst) | as state-flip with the state banks' read registers fixed at their pins in global placement (worktree build, 4 threads) | timing repair | -0.435 after placement repair | -5.3 | not run | not routed | not routed | not measured | not measured |
| [state-channel](state_channel.rst) | d0593d8, as state-pins with the channel's partial blockage removed after global placement (worktree build, 4 threads) | global route with repairs | -0.131 after placement repair, -0.209 after the tree, -1.120 at global route | -0.1, -0.5, -27.6 | +0.068 after the tree (fast +0.051), +0.155 at global route (fast +0.032) | 0, wire 8.76 m | not routed | not measured | not measured |
| [eighth-rerun](eighth_pass.rst) | 9d060e5 (clean clone, `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | ECO stopped on GRT-0183 in its electrical repair | as eighth-pass through detailed routing; ECO estimate -1.799 on a copy with the fix of d097f38, whose fallback route then failed after the antenna repair (81,744 violations, stopped) | as eighth-pass | shift +0.130 (fast +0.051) after the ECO's shift stage | 0 | 0 router markers before the ECO | not measured | not measured |
| [ninth-pass](ninth_pass.rst) | d097f38 (clone made at d0593d8 and advanced before the tree and during detailed routing; `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (FAIL: routing, DRC; open: slack, electrical), release run | -0.131 after placement repair, -0.209 after the tree, -0.649 at global route, -1.326 routed, -0.451 final (flow and sign-off) | -0.1, -0.5, -13.1, -75.1, -5.9 | +0.068 after the tree (fast +0.051); final +0.168 (fast +0.041) | 0, wire 8.76 m | 0 router markers; DRC M4.b and M4.e at one place; routing check 3 items there | 1,442,152 | 55.74% |
| [pin-all](state_channel.rst) | 3ab5d6e with the read registers of every SRAM but the flow tables fixed at their pins (worktree build, 4 threads) | tree, stopped | -0.326 after placement repair, -0.552 after the tree | -3.0, -7.6 | +0.151 after the tree (fast +0.053) | not routed | not routed | not measured | not measured |
| [tenth-eco](tenth_eco.rst) | 3400bca (run ninth-pass's clone moved on; every stage to detailed routing kept by its hash; `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | ECO again, final database, GDS, whole sign-off with --record (FAIL only on the stale pending rows of routing and DRC; open: slack, electrical) | -0.364 ECO estimate, -0.326 final (flow), -0.359 final (sign-off) | -4.5, -4.3, -4.5 | final +0.172 (fast +0.037), sign-off | as ninth-pass | 0 router markers; routing check and DRC clean | 1,443,072 | 55.77% |
| [tree-buf16](tenth_pass.rst) | f271ca3's tree stage on run ninth-pass's placed and repaired database (scratch, 3 threads) | tree | -0.186 after the tree | -0.4 | +0.079 after the tree (fast +0.051) | not routed | not routed | not measured | not measured |
| [grid-tap](grid_em.rst) | grid of a6199ac laid over run tenth-eco's final database (scratch, 3 threads) | power and IR sign-off only | not timed | - | - | not routed | not run | as tenth-eco | as tenth-eco |
| [tenth-pass](tenth_pass.rst) | bed3db0 (clean clone; moved to 2160080, pending rows only, during global routing; `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (OPEN: slack, electrical) | -0.131 after placement repair, -0.186 after the tree, -0.573 at global route, -0.705 routed, -0.153 ECO estimate, -0.284 final (flow and sign-off) | -0.1, -0.4, -16.9, -19.3, -0.2, -3.7 | +0.079 after the tree (fast +0.051); final +0.226 (fast +0.046) | 0, wire 8.75 m | 0 router markers; routing check and DRC clean | 1,439,478 | 55.68% |
| [eco-second](eleventh_pass.rst) | 7553908's second ECO pass on run tenth-pass's first ECO database (scratch, 3 threads) | second ECO pass, routed; not finished or signed off | -0.284 extracted, +0.043 repaired estimate | -3.6, 0.0 | +0.226 (fast +0.050) | as tenth-pass | 0 router markers, 0 antenna nets, 0 open nets | not measured | not measured |
| [eleventh-pass](eleventh_pass.rst) | ef04d77 moved on to b973758 before placement repair, a04b5e5 before global route, 51199bb before the ECO and 24f1288 before the second ECO (clean clone; `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (OPEN: slack) | -0.131 after placement repair, -0.186 after the tree, -1.605 at global route (rebuffer chains kept), -1.417 routed after the chains went, -0.326 after the first ECO, -0.048 second ECO estimate, -0.112 final (flow and sign-off) | -0.1, -0.4, -38.1, -29.9, -2.0, -0.05, -0.25 | +0.079 after the tree (fast +0.051); final +0.204 (fast +0.050); shift -0.019 fast | 0, wire 8.75 m | 0 router markers; routing check and DRC clean | 1,441,552 | 55.73% |
| [twelfth-pass](twelfth_pass.rst) | 9c67f2e moved on to 51a05fa before the ECO (clean clone; `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (OPEN: slack) | -0.131 after placement repair, -0.186 after the tree, -1.605 at global route, -1.417 routed after the chains went, +0.001 first ECO estimate, -0.317 second ECO extracted, -0.037 second ECO estimate, -0.059 final (flow and sign-off) | -0.1, -0.4, -38.1, -29.9, 0.0, -1.8, -0.04, -0.14 | +0.079 after the tree (fast +0.051); final +0.204 (fast +0.050); shift fast +0.050 | 0, wire 8.75 m | 0 router markers in each of the three ECO routes; routing check and DRC clean | 1,441,615 | 55.73% |
| [pin-compare](twelfth_pass.rst) | 51a05fa with every other macro's BIST compare registers fixed at its pins during global placement (scratch, 4 threads, not committed) | placement repair | -0.575 on an ideal-clock report that reads -0.289 on run twelfth-pass's placement | -13.8 (run twelfth-pass -0.9) | not measured | not routed | not routed | not recorded | not measured |
| [eco-margin](twelfth_pass.rst) | heavy loads taken under the setup margin, read after the repair, on run twelfth-pass's first ECO database (scratch, 3 threads) | second ECO pass, fast corner hold stage, routed and extracted; not finished or signed off | -0.04 extracted, at `u_tmap3.bit_mismatch[19]` | not recorded | fast shift +0.050 | as twelfth-pass | 0 router markers in both routes | not measured | not measured |
| [eco-extracted](twelfth_pass.rst) | 0843a34's second ECO pass, fast corner hold stage and extraction on run twelfth-pass's first ECO database (scratch, 4 threads) | second ECO pass and hold stage, routed and extracted; not finished or signed off | -0.05 extracted, at `u_integ.exponent_low[14]`; reset path check -0.159 (run twelfth-pass -0.491) | not recorded | fast shift +0.050 | as twelfth-pass | 0 router markers, 0 open nets in both routes | not measured | not measured |
| [thirteenth-pass](thirteenth_pass.rst) | run twelfth-pass's clone moved on to de66606, stages up to the ECO shift stage kept by their stamps (`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (OPEN: slack) | +0.009 first ECO estimate, -0.316 second ECO extracted, -0.137 second ECO estimate, -0.133 final (flow and sign-off) | 0.0, -1.8, -0.14, -0.36 | final +0.205 (fast +0.050); shift fast +0.050 | 0, wire 8.75 m (stages kept) | 0 router markers in each of the three ECO routes; routing check and DRC clean | 1,441,790 | 55.73% |
| [eco-heavy](thirteenth_pass.rst) | de66606's second ECO pass, fast corner hold stage and extractions on run twelfth-pass's first ECO database (scratch, 4 threads) | second ECO pass and hold stage, routed and extracted; not finished or signed off | -0.08 extracted, at `u_interp.lane[1].near_step_high[15]`; reset path check -0.159 | not recorded | fast shift +0.050 | as twelfth-pass | 0 router markers, 0 open nets in both routes | not measured | not measured |
| [eco-wide](thirteenth_pass.rst) | eco-heavy with wires of 500 um or more from buf_8 or stronger widened (scratch, 4 threads) | as eco-heavy | -0.05 extracted, at the same endpoint; reset path check -0.187 | not recorded | fast shift +0.050 | as twelfth-pass | 0 router markers, 0 open nets in both routes | not measured | not measured |
| [eco-moved](thirteenth_pass.rst) | eco-wide with ten paths an endpoint and two far registers moved, on run thirteenth-pass's first ECO database (scratch, 4 threads) | second ECO pass, routed and extracted | -0.57 extracted after the second pass, at `u_mapidx.gain_operand[15]`, behind the register moved 1,067 um | not recorded | not measured | as thirteenth-pass | 0 router markers, 0 open nets in both routes | not measured | not measured |
| [fourteenth-pass](fourteenth_pass.rst) | the same clone moved on to 16e16c4, stages up to detailed route kept by their stamps (`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (FAIL: electrical, clocks, routing, DRC; OPEN: slack) | +0.005 first ECO estimate, -1.304 second ECO extracted, +0.021 second ECO estimate, -1.340 final (flow and sign-off) | 0.0, -10.3, 0.0, -31.4 | final +0.201 (fast +0.051); shift fast +0.051 | 0, wire 8.75 m (stages kept) | 0 router markers in each ECO route; routing check and DRC 1 Metal1 spacing error (M1.b) between two widened nets | not recorded | 55.75% |
| [eco-recomputed](fourteenth_pass.rst) | bf9e9f6's first ECO pass on run fourteenth-pass's ECO shift database, the same as runs twelfth-pass to fourteenth-pass had (scratch, 8 threads) | first ECO pass, routed and extracted; second pass started, not finished | +0.009 repaired estimate, -0.30 extracted at `u_mapidx.throttle_high[18]` (run thirteenth-pass -0.316) | 0.0 | not measured | as twelfth-pass | 0 router markers, 0 open nets | not measured | not measured |
| [fifteenth-pass](fifteenth_pass.rst) | b61ec3b (clean clone, moved on to ace991e during the first ECO pass and to 3e4e764 before the sign-off; `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (OPEN: slack, electrical); own checks fail on reset paths, grid EM (Metal1) and utilisation | -0.170 after placement repair, -0.280 after the tree, -0.769 at global route, -1.893 routed, -0.119 first ECO estimate, -0.250 second ECO extracted, -0.091 second ECO estimate, -0.251 final (flow and sign-off) | -1.6, -1.2, -28.2, -124.2, -0.43, -1.5, -0.17, -1.55 (flow), -3.07 (sign-off) | +0.181 after the tree (fast +0.050); final +0.117 (fast +0.052) | 0, wire 8.63 m | 0 router markers in every route; routing check and DRC clean | 1,445,609 | 55.83% |
| [closing-trial](sixteenth_pass.rst) | closing stages of 2ee9837 and c2dc89b on a copy of run fifteenth-pass's hold database (scratch, 14 threads; an earlier trial at 4 to 6 threads tried the repair on estimates) | final database; sign-off of slack, electrical, power and IR only (slack open, electrical passes) | -0.252 after the tie and tree stage, -0.053 after the skew stage (both extracted), +0.014 flow report, -0.131 sign-off | -2.14, -0.10, 0.0, -0.24 | final +0.112 (fast +0.050) | as fifteenth-pass | 0 router markers in every route; DRC not run | 1,416,194 | 55.09% |
| [sixteenth-pass](sixteenth_pass.rst) | RTL b61ec3b, flow c2dc89b (clean clone in three make invocations at 00b490f, 2ee9837 and c2dc89b, stages kept by their stamps; `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (OPEN: slack); own checks fail on reset paths, grid EM (Metal1) and utilisation | -0.251 at the hold stage (as fifteenth-pass), -0.252 after the tie and tree stage, -0.053 after the skew stage, +0.014 flow report, -0.131 sign-off | -1.55, -2.14, -0.10, 0.0, -0.24 (sign-off) | final +0.112 (fast +0.050) | 0, wire 8.63 m (before the ECO) | 0 router markers in every route; routing check and DRC clean | 1,416,194 | 55.09% |
| [rail-current](rail_current.rst) | 77c0e86's own power check on run sixteenth-pass's sign-off IR files, and two solver trials on a copy of its IR session | IR files only: Metal1 1.206 on the solver's pieces, 0.857 on the rail spans | as sixteenth-pass | as sixteenth-pass | as sixteenth-pass | as sixteenth-pass | as sixteenth-pass | as sixteenth-pass | as sixteenth-pass |
| [seventeenth-pass](seventeenth_pass.rst) | RTL b61ec3b, flow 9b8479c (run sixteenth-pass's clone in five make invocations from ef69d55 to 4141c2a, stages kept by their stamps; `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (PASS); own checks fail on clock insertion (3.014 ns), reset paths and utilisation | -0.252 after the tie and tree stage, -0.043 after the skew stage (both extracted), +0.021 func hold pass estimate, +0.020 flow report and sign-off | -4.18, -0.10, 0.0, 0.0 | final +0.187 (fast +0.050) | 0, wire 8.63 m (before the ECO) | 0 router markers in every route; routing check and DRC clean | 1,417,201 | 55.12% |
| [eighteenth-pass](eighteenth_pass.rst) | df98cb2 (clean clone on a new machine, `make close_shift NUM_CORES=14`), the shift hold pass's database streamed in a session of its own | rebuild through the shift hold pass, equal to run seventeenth-pass; strict antenna check on its layout fails on 10 nets (238 at worst) | -0.769 at global route, -0.043 func hold pass input, +0.020 final (flow report) | -28.2, -0.10, 0.0 | final +0.187 (fast +0.050) | 0 | 0 router markers in every route | as seventeenth-pass | as seventeenth-pass |
| [diode-route-trial](eighteenth_pass.rst) | 332f3ce's diode stage on run eighteenth-pass's detailed route (scratch, 2 threads), streamed by hand | ECO route of 2,398 nets; strict antenna check fails on 4 standard-cell nets at 200.1 to 201.2, every SRAM net passes | not timed | - | - | not measured | 0 router markers, 0 antenna nets, 0 open nets | not measured | not measured |
| [diode-eco](eighteenth_pass.rst) | 77358da in run eighteenth-pass's clone, stages kept by their stamps | diode ECO after the shift hold pass (3,689 diodes, 2,658 nets rerouted), final database, GDS and views; strict antenna check passes; sign-off stopped at its start | -1.468 final (flow report) | -39.9 | final +0.029 (fast -0.138) | not measured, wire 6.782 to 6.956 m | 0 router markers, 0 antenna nets, 0 open nets; 133 slew, 79 fanout and 22 capacitance misses | not measured | not measured |
| [near-limit-trial](eighteenth_pass.rst) | 877b686's near-limit step on run eighteenth-pass's first detailed route, without SRAM diodes (scratch, 3 threads), streamed by hand | 310 diodes, 277 nets routed again; strict antenna check passes the four standard-cell nets and fails on four SRAM nets (226 at worst) | not timed | - | - | not measured | 0 router markers, 0 antenna nets, 0 open nets | not measured | not measured |
| [diodes-before-routing](eighteenth_pass.rst) | a6f8b6f, then 877b686 from the detailed route, in run eighteenth-pass's clone (stages kept by their stamps; `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`) | detailed route (3,407 diodes at the SRAMs, 305 at near-limit gates); first ECO pass running | -0.913 at global route | -56.5 | -0.138 (fast -0.282) at global route | 0, wire 8.68 m | 0 router markers, 0 antenna nets, 0 open nets | not measured | not measured |
| [diodes-continued](nineteenth_pass.rst) | e5cf33d, run diodes-before-routing continued from its first ECO pass in the same clone (stages kept by their stamps; `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`, niced) | final database, GDS, views, whole sign-off with --record (FAIL: slack, clocks) and own checks; strict antenna check passes | -0.413 (sign-off), -0.422 (flow report) | -12.0 (flow report) | fast -0.141 (flow report), met at sign-off | 0 | 0 router markers, 0 antenna nets, 0 open nets; sign-off routing, DRC and LVS pass | 1,451,926 | 55.99% |
| [skew-guard-trial](nineteenth_pass.rst) | the insertion guard of 0cef796 at a margin of 0.05 ns, skew stage alone on run eighteenth-pass's rebuild of run seventeenth-pass's closing database (scratch, 4 threads), stopped in its rounds | skew rounds: leaf_74_integ estimated at 2.857 ns behind dlygate4sd3_1 (3.014 ns in the final check), leaf_82 stopped at 3.000 ns | not timed | - | - | not routed | not routed | as seventeenth-pass | as seventeenth-pass |
| [sram-diodes-only](nineteenth_pass.rst) | 0cef796's diode stage with only the SRAM input diodes, on run nineteenth-pass's shift hold database (scratch, 4 threads) | global route stopped on GRT-0116 after repair; 813 of 2,412 diodes more than 30 um from their pin | -0.777 in repair (estimate) | -31.6 | not reported | congestion (GRT-0116) | not routed | not recorded | not measured |
| [gate-diodes-only](nineteenth_pass.rst) | 0cef796's diode stage with only the diodes at gates that SRAMs drive (scratch, 4 threads) | global route with repair | -0.577 (-0.514 in repair) | -22.2 | +0.051 slow, -0.149 fast | 0 | not routed | not recorded | not measured |
| [fixed-sram-diodes](nineteenth_pass.rst) | diode stage with the SRAM input diodes fixed on free sites beside their pins and every cell legalised around them (scratch, 4 threads; not committed) | global route stopped on DPL-0033 (1,320 padding misses between abutting fixed diodes) after repair; 47 diodes more than 30 um from their pin | -0.777 in repair (estimate) | -31.6 | not reported | 0 before the check | not routed | not recorded | not measured |
| [nineteenth-pass](nineteenth_pass.rst) | 0cef796 (clean clone, one `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`) | final database, GDS, views, whole sign-off with --record (FAIL: slack, clocks) and own checks (FAIL: clock tree, reset paths, utilisation); strict antenna check and own power check pass | -0.527 (sign-off and flow report), -0.913 at global route | -5.5 (flow report), 3.647 over 15 endpoints (sign-off) | +0.156 slow, -0.035 fast (flow report); removal -0.035 at sign-off | 0, wire 8.68 m at global route | 0 router markers, 0 antenna nets, 0 open nets; sign-off routing, DRC and LVS pass | 1,451,667 | 55.98% |
| [subtree-skew-trial](nineteenth_pass.rst) | 0be779e's skew stage alone on run nineteenth-pass's closing database (scratch, 4 threads) | skew stage with its route | -0.221 on the stage's estimate (run: -0.612) | -1.10 (run: -5.98) | fast +0.050 | not measured | not recorded | not recorded | not measured |
