# stc: space-time MMSE combiner macro

`stc` is the space-time MMSE combiner of one sector of a CDMA base-station receiver, hardened flat on
IHP SG13G2 at a 138.24 MHz core clock. It despreads four antennas and two fingers for each of 16 users
at spreading factor 16 and adapts each user's eight combining weights on every symbol by inverse-QR RLS,
with CORDIC Givens rotations in two lanes. It holds five SRAMs: a 256x64 chip buffer and four 256x32
two-port factor banks.

![Routed stc](runs/images/R6_8_final_small.png)

Routed layout of run R6: chip buffer at the south-west corner, lane 0 banks at the west end of their band,
lane 1 banks mirrored at the east end, pins on their edges. Full size: `runs/images/R6_8_final.png`;
placement by unit: `runs/images/R6_4_place_units.png` (legend `runs/excerpts/R6_4_place_units.txt`).

**Status: not signed off.** Run R6 (`make signoff SIGNOFF_ARGS=--record` in a clean clone of 4ced901, ECO
stage from ba1c5fe; modes `func` and `shift`, corners slow, typical and fast) ends SIGNOFF FAIL with 28
checks passed and 2 failed: `slack` (setup at slow -0.629 ns, 49 endpoints; hold -0.084 ns, 40 endpoints)
and `electrical`, whose only failing item is the pending row of R2's SRAM pin misses, which R6 no longer
has. Both slack misses are in `signoff/pending`, and the electrical row is removed. DRC, LVS, routing,
antennas, IR drop, clocks, crossings, equivalence, gate-level simulation, size and the outline goal pass.
Of the own checks, the scan flush, TopMetal2, four-state and clone report pass; the clock-tree report fails
on `clk_core` skew and slew at slow (Open items). No release was made: `signoff run --release` on R6's
build ends SIGNOFF FAIL on `slack` alone (30 checks pass), as recorded in `runs/R6.rst`.

## Targets and results

Sign-off figures are from run R6 (`runs/excerpts/R6_signoff_summary.txt`, `runs/signoff.csv`); own
checks ran on R6's build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, slow_1p08V_125C | setup and hold slack at least 0 | setup -0.629 ns, 49 of 32,772 endpoints, TNS -8.26 ns: missed; hold -0.084 ns, 40 endpoints: missed | R6 |
| Core clock, func, typ_1p20V_25C | slack at least 0 | setup met; hold -0.060 ns, 40 endpoints: missed | R6 |
| Core clock, func, fast_1p32V_m40C | slack at least 0 | setup met; hold -0.034 ns, 15 endpoints: missed | R6 |
| Scan shift, 40 ns, all three corners | slack at least 0 | setup met; hold as func (same scan-data paths): missed | R6 |
| Port registers | within 0.5 ns of the mean arrival (with macros) | clk_core 0.172 ns at slow, clk_cfg 0.076 ns; 0 of 171 and 75 over | R6 |
| Clock-pin slew, typical | at most 150 ps | 126.3 ps | R6 |
| Slew, capacitance, fan-out | Liberty's, SRAM pins included | met on every item (the electrical check fails only on the stale pending row) | R6 |
| Throughput | at most 36.0 core clocks per soft symbol | 36.000 | R6 bench |
| Function | bit-exact to the C model | 15 of 15 bench runs pass; gate-level on the synthesis and final netlists, 4 starts each: 22 of 22 | R6 |
| Rotation loop | at most 22 core clocks, 15 specified | 15 in every update of both lanes at the factor-bank SRAM pins: 9,216 and 8,928 write-backs in the workload on the final netlist (`runs/excerpts/R6_loop_latency_final.txt`) | R6 gatesim |
| Coverage | 90% lines and branches | lines 99.45%, branches 98.75% | R6 |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | R6 |
| Cells | at most 150,000 (twice the corrected 75,000) | 113,099 logic cells, buffers and ties aside (237,014 in all after routing), 15,909 registers | R6 |
| Outline | 4:1, fixed at RTL freeze, die at most 4,642,560 um2 | die 4309.44 x 1077.30 um (4,642,560 um2); 54.95% at the floorplan, 67.7% after global route | R6 |
| Macros | 5 SRAMs | 1 RM_IHPSG13_1P_256x64, 4 RM_IHPSG13_2P_256x32; 478,247 um2 | R6 |
| SRAM pins | every pin on a short net from a buffer at the pin edge | 739 of 739 pins within 50 um at placement and after global route; R2's placement had 535 over 30 um | R6, own check |
| Scan | full scan, 8 chains | 8 chains of 1,987 to 1,991 flops, lock-up latches at domain changes; flush of the final netlist 8 of 8 | R6, own check |
| Routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | 0 nets above Metal5, 0 supply above TopMetal1; 0 router violations, 0 opens, 0 shorts | R6 |
| Static IR drop | at most 2% per rail | VSS 0.100% (1.20 mV), VDD 0.098% (1.17 mV) | R6 |
| Power | reported | 155.9 mW at typ_1p20V_25C on the workload run (internal 107.1, switching 48.7, leakage 0.04 mW) | R6 |
| DRC, LVS | clean | DRC 0 markers over 590 rules (main rules; extra rules and density not run), LVS clean | R6 |
| TopMetal2 | free for the top level; TM2.bR spacing | 0 shapes, 0 violations | R6, own check |
| Clock tree, slow | insertion at most 4.2 ns, skew at most 1.0 ns, slew at most 0.3 ns (specification) | `clk_core` 3.917 ns, skew 1.155 ns, slew 0.791 ns: skew and slew missed | R6, own check |
| Four-state reset | no control output unknown after reset | pass (Icarus, RTL) | own check, R6 build |

## RTL freeze and the change after it

The RTL was frozen at commit f6138e0, with the outline: die 4309.44 x 1077.30 um, core 4289.28 x 1054.62
um, 52.90% at the floorplan (std cells with scan 1,914,531 um2, macros 478,247 um2). The outline is held
since (`flow/floorplan.tcl`, `make ci-flow` checks it).

One RTL change followed, at 4ced901, asked for by run R5's report (`runs/R5.rst`): 305 of the 383
failing endpoints after global routing were CORDIC stage registers. The second iteration of each CORDIC
stage now computes both directions' sums and selects them when the direction settles, so the sign of the
first iteration no longer fans out to 57 adder inputs ahead of the second adders. `make -C
tests/cordic_select` proves the new iteration equal to the old one at every shift (ABC `iprove`; its fail
demo pairs differing shifts). The change adds 12,442 cells and 92,700 um2 (+4.8%): 54.95% of the frozen
core. In R6 no CORDIC register fails.

A second change followed, asked for by run R6's report (`runs/R6.rst`, `runs/excerpts/R6_worst_setup_path.txt`):
the despreader's accumulators (-0.629 ns, 11 endpoints) and the symbol counter (-0.239 ns) were reached
through ripple-carry chains that the mapper had folded from the adders (3.0 ns of the worst path's 6.8 ns of
logic). The despreader's two sums and two accumulations and the two 32-bit symbol-counter increments now
use the project's parallel-prefix adder (`rtl/prefix_adder.v`, kept cells that the mapper cannot fold), as
the CORDIC adders do, in place of the expressions `x + y + c` one for one. `make -C tests/prefix_equiv`
proves the adder equal to `a + b + carry_in` at 16, 20 and 32 bits (ABC `iprove`; its fail demo drops the
reference's carry). Sign-off's bench, coverage and mutants pass on the new RTL with the same six survivors,
and `make -C tests/frontend` passes. 55.56% of the frozen core at the floorplan.

## Size

The design is about 2.3 times the requirements' estimate of 32,000 cells, because two lanes are needed for
the throughput and each lane's rotation engine alone holds 24,860 cells (trial synthesis S1, commit
e58fe5a; the specification, Cell count). The planned size is corrected to about 75,000 cells; the limits
hold the block to 150,000. R6 counts 113,099 logic cells.

## Clock tree

`clk_core` enters on the east edge. The tree builder's H-tree runs from roots at the sinks' centroids, with
repeaters every 250 um (100 um in R2), leaf clusters of at most 8 sinks within 100 um, and the clock gates
on the upper tree (the specification, Clock tree, with its targets: insertion at most 4.2 ns, skew within
`clk_core` at most 1.0 ns, clock slew at most 0.3 ns at slow). `make clock-report` measures insertion,
skew and slew of each clock at each corner and mode on the final layout (`flow/clock_report.tcl`; it fails
on R2's layout, insertion 4.264 ns and slew 0.354 ns, and its fail demos on a missing SPEF, a tight limit
and a cut table). On R6's final layout at slow, `clk_core` arrives at 2.763 to 3.917 ns (insertion met),
with 1.155 ns of skew and a worst pin slew of 0.791 ns at `clkbuf_0_u_despread.accumulate_clock_split3/A`
(both missed; at the sinks 0.126 ns); `clk_cfg` 1.455 to 1.868 ns, skew 0.413 ns, slew 0.280 ns (met):
`runs/excerpts/R6_clock_summary.txt`.

## Fan-out risks

Before and after at placement, slow corner, func (`flow/risk_report.tcl`; R2 against R6,
`runs/excerpts/R2_4_place_risks.txt`, `runs/excerpts/R6_4_place_risks.txt`):

| Risk | Decision | R2 worst slack | R6 worst slack |
|---|---|---|---|
| CORDIC direction bits | logic restructuring: both-direction second iteration (RTL change above) | -0.194 ns | +0.041 ns |
| Rotation operand selects (`issue2_a_tag`, `issue2_b_tag`) | placement clone stage, copies by region | -0.082 ns | +0.053 ns |
| Lane valid and stall | none needed: at most 25 loads | +0.243 ns | +0.286 ns |
| User index | none needed: at most 14 loads | +2.942 ns | +2.949 ns |
| `u_sched.chip_period` to `user_offset` | placement clone stage, now over the scheduler too (63 loads to 34) | +0.508 ns | +1.545 ns |

## Clone report

Every register of the lanes and the scheduler that drives more than 40 loads is copied at placement from
the placed timing (`flow/clone.tcl`). `make clone-report` (`flow/clone_report.tcl`) lists each rotation and
MAC register over 40 loads and each copy, with loads and slack before cloning, at placement and on the
final layout: `runs/excerpts/R6_clone_report.txt`. R6: 43 registers, 122 copies; no rotation or MAC register
is over 40 loads at placement or on the final layout.

## Hand-off views

`make views` writes them into `build/flow/views/` from the final database:

| View | Path |
|---|---|
| GDS | `build/flow/views/stc.gds` |
| LEF (abstract: pins on Metal2 and Metal3, supply pins on TopMetal1, obstructions Metal1 to Metal5 and TopMetal1) | `build/flow/views/stc.lef`, committed as `views/stc.lef` |
| Liberty, slow, func | `build/flow/views/stc_slow_1p08V_125C.lib`, committed as `views/stc_slow_1p08V_125C.lib` |
| Liberty, fast, func | `build/flow/views/stc_fast_1p32V_m40C.lib`, committed as `views/stc_fast_1p32V_m40C.lib` |
| Netlist | `build/flow/views/stc.v`; with supplies, for LVS: `build/flow/views/stc_pg.v` |
| SPEF, slow and fast | `build/flow/views/stc_slow_1p08V_125C.spef`, `build/flow/views/stc_fast_1p32V_m40C.spef` |
| SDC | `build/flow/views/stc_func.sdc`, `build/flow/views/stc_shift.sdc` |
| C model | `make model` builds `build/model/stc_model`; run it as `build/model/stc_model CASE_DIR -o expected.txt` |

`make views-commit` copies the LEF and both Liberty models into `views/` and regenerates the integration
tables; sign-off's `rebuilt` check holds the committed copies to the rebuilt views (R6: 3 of 3 pass).
Integration notes for the top-level owner: `doc/integration.rst`.

## Closed
- Specification, interface, integration notes and review table: `doc/specification.rst`,
  `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst` (DR-8 closed on the corrected size).
- C model with a double-precision reference and model tests (`make model-test`).
- Full RTL at full size: two lanes, 16 users, five SRAMs, scan ports, reset synchronisers with the test-mode
  bypass, clock gates. Unit tests of the rotation engine, the lane and the front end, and the proofs
  (`make unit-test`).
- Top-level bench: 15 runs, every soft symbol and tag compared with the model; the rotation loop timed at
  the factor-bank SRAM pins on RTL and netlists; a listed fault (one more loop stage,
  `tests/faults/loop_extra_stage.patch`) turns it from pass to fail (sign-off `faults`, R6: pass).
- Mutant survivors: 17 and 106 are killed by the SRAM pin checks; 14, 101 and 108 are proved equivalent by
  `make -C tests/proofs` (SBY, abc pdr, each with a broken copy that fails).
- SRAM pins: buffers at every pin edge (`flow/sram_pins.tcl`) and a check at placement that fails the stage
  (`write_sram_pin_report`); R6's electrical items all pass.
- Placement estimates corrected to the extraction per corner from a measurement on R2's routed database
  (`flow/correlation.tcl`, `runs/excerpts/R2_correlation.txt`); repair on the global routes before detailed
  routing; wires cut every 400 um; the register port's clk_core registers in a region over the register file.
- Flow stages, each saving a database under `build/flow/`, from synthesis to GDS with the ECO; hand-off views.
- CI from a fresh clone with an empty HOME passed in 19 minutes (3088705) and in 27 minutes beside a
  sign-off run (d98eecd).

## Open items
- Setup at slow_1p08V_125C: -0.629 ns, 49 endpoints, TNS -8.26 ns (R6,
  `runs/excerpts/R6_worst_setup_path.txt`). 11 endpoints are the despreader's accumulators, fed from the
  chip-buffer read registers through two ripple-carry sums in one clock, with their clock gate about 0.5 ns
  ahead of the read registers' gate; 29 are rotation-engine context selects. Attempts: R4 (SRAM pin buffers,
  slew target, corrected estimates, repair on the global routes), R5 (wire cuts, register-port region:
  -0.14 ns after its ECO on the frozen RTL), R6 (both-direction CORDIC iteration, clock-gate delay in the
  ECO). The next step is a second ECO round on the final extraction, or a placement that keeps the
  despreader beside the chip buffer.
- Hold: -0.084 ns at slow, -0.060 typ, -0.034 fast, 40 endpoints, in func and shift (R6,
  `runs/excerpts/R6_worst_hold_path.txt`): scan-data paths from lane 0's MAC taps into the despreader's
  accumulators, after the ECO delayed their clock gate by 0.40 ns. The ECO's hold repair timed the two new
  clock nets without wires (its view: +0.05 ns).
- The ECO's own view is optimistic on the nets it changes (EST-0027): -0.199 ns against -0.63 ns after the
  final extraction in R6. Placement estimates under the SPEF stop its repair with EST-0104.
- The kit's extra DRC rules and the density rules were not run (`decks.extra_rules = false`, allowed over
  10,000 cells as at a release): R1's whole run with them ran out of memory.
- Mutant survivors 22 (lane 1's idle without the MAC and rotation terms: HALTED can rise up to 25 clocks
  early, which the specification leaves free), 25 and 100 (argued equivalent, abc pdr proofs not finished
  in 15 minutes): no test or proof closes them.
- Clock tree at slow (own check, `make clock-report` fails): `clk_core` skew 1.155 ns against 1.0 and a pin
  slew of 0.791 ns against 0.3. Both come from the ECO: its clock-net split hung three copies of the
  despreader's first gated buffer on the weak clock gate itself, and its clock-gate step delayed that gate
  by 0.40 ns.
- R6's ECO stage stamp in its build does not list `flow/gate_skew.tcl` (added to the makefile after that
  run's make started); a fresh `make signoff` at a later commit reruns the ECO stage.
- No shift-mode Liberty model.

## Build and test

Tools the project needs, all on the machine: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus, KLayout, gcc, Python 3
with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

- `make test`: the test command that CI runs (about 20 minutes): model tests, unit tests and proofs,
  sign-off's function checks (bench, coverage, mutants), the four-state check, the flow through the scan
  stage with the floorplan and scan check, the scan flush of the scan-stage netlist, and sign-off's early
  checks.
- `make signoff`: the flow to GDS with the ECO, the views, the whole sign-off run, then the scan flush of
  the final netlist, the TopMetal2 check, the four-state check, the clock-tree report and the clone report.
  `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. About 2.5 hours at 4 threads and
  the router at 8 (R6: synthesis to final 1 h 50 min, sign-off 29 min); sign-off alone peaks near 20 GB.
  The own checks run only after a sign-off run that exits 0; after a FAIL, run them as make targets.
- `make views`, `make views-commit`: the hand-off views, and the committed copies in `views/`.
- `make clock-report`, `make clone-report`, `make unit-picture`, `make congestion-map`: reports on the
  databases (`FLOW_REPORTS_FROM` names another build folder to read).
- `make synth floorplan scan place cts grt route eco final`: the flow stages, each saving a database
  under `build/flow/` (`FLOW_BUILD`). A stage reruns when the content of one of its inputs changes.
- `make cases`: regenerates the bench cases in `tests/cases/` from `model/gen_cases.py`.
- `tb/run.sh [RUN...]`: the bench outside sign-off.

Make `build/` a link to a folder under `/var/cache` on a development machine; a fresh clone builds into a
plain `build/`.

## Runs

Figures above name these runs; the table and the records are in `runs/`.

| Run | Commit | What | Result |
|---|---|---|---|
| S1 | e58fe5a | trial synthesis, Yosys, hierarchy kept | 74,456 cells (2 lanes), 40,599 (1 lane) |
| B1 | e58fe5a | `signoff run signoff/stc.toml --only lock,design,bench` | PASS, 10 runs, FIGURE clocks_per_symbol 36.000 |
| C1 | e58fe5a | `signoff run signoff/stc.toml --only coverage,mutants` | coverage PASS (lines 99.3%, branches 98.3%); mutants 24/30, 12/20 |
| C2 | RTL e58fe5a, bench 12efd6d | `signoff run signoff/stc.toml --only mutants` | 25/30 (bar 26), 14/20 (bar 14) |
| E1 | e58fe5a | `signoff run signoff/stc.toml --early` on the scan-stage database of P2 | PARTIAL: lock, sdc, constrained, exceptions pass |
| P1 | f6d417a | placement, repair_design only | WNS -11.61 ns, TNS -14,031 ns |
| P2 | e58fe5a, flow 54c2763 | placement with reset trees and setup repair | WNS -4.56 ns, TNS -4,772 ns, hold -0.40 ns, no overflow |
| B2 | f6138e0 | `signoff run signoff/stc.toml --only lock,design,bench` | PASS, 10 runs, FIGURE clocks_per_symbol 36.000 |
| P3 | f6138e0 | prefix-adder CORDIC, timing-driven placement with held trees | WNS -0.13 ns, TNS -0.69 ns, hold -0.26 ns, no overflow, 59.2% |
| M3 | RTL f6138e0, bench 91a4f99 | `signoff run signoff/stc.toml --only mutants` | 26/30 (bar 26), 16/20 (bar 14) |
| R1 | RTL f6138e0, flow db0dda5 to 35c952a | P3's placement through the new stages to GDS; partial sign-off (killed by the out-of-memory killer in ir, drc, lvs) | setup -0.80 ns, hold -0.28 ns on extracted parasitics; 0 router violations |
| R2 | RTL f6138e0, flow 49b7108 to 0d5fa69 | full flow with register clones, ECO round 1, whole sign-off (`--record`) | FAIL: size, slack (setup -0.706 ns), electrical; DRC and LVS clean; 165.4 mW; IR 0.12% |
| R3 | R2's database, flow db3de81 to b4cf80f (taken out) | second ECO round | stopped in the incremental global route (RSZ-0074, GRT-0703); not landed |
| R4 | RTL f6138e0, flow ba6f0a3 to 664620a | SRAM pin buffers, 0.6 ns slew target, corrected estimates, repair on the global routes | stopped in the global-route stage; -0.623 ns there |
| R5 | RTL f6138e0, flow f22448f to 1100114 | wire cuts, register-port region; routed, ECO, final | -0.14 ns, TNS -1.94 ns, hold +0.05 ns on the final extraction (no sign-off run) |
| T1 | as R5, placement density 0.70 | density trial | -0.83 ns after the global-route stage; stopped |
| R6 | 4ced901 (ECO from ba1c5fe), clean clone | both-direction CORDIC iteration, clock-gate delay in the ECO; `make signoff SIGNOFF_ARGS=--record` | FAIL: slack (setup -0.629 ns, hold -0.084 ns), electrical (stale pending row only); 28 checks pass |
| CI | 4392a46, 73f02ef, 3088705, d98eecd | `.ci/run` from a fresh clone, empty HOME | passed in 18, 19, 19 and 27 min (the last beside a sign-off run) |
