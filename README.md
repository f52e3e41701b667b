# stc: space-time MMSE combiner macro

`stc` is the space-time MMSE combiner of one sector of a CDMA base-station receiver, hardened flat on
IHP SG13G2 at a 138.24 MHz core clock. It despreads four antennas and two fingers for each of 16 users
at spreading factor 16 and adapts each user's eight combining weights on every symbol by inverse-QR RLS,
with CORDIC Givens rotations in two lanes. It holds five SRAMs: a 256x64 chip buffer and four 256x32
two-port factor banks.

![Routed stc](runs/images/R2_8_final_small.png)

Routed layout of run R2: chip buffer at the south-west corner, lane 0 banks at the west end of their band,
lane 1 banks mirrored at the east end, pins on their edges. Full size: `runs/images/R2_8_final.png`.
Congestion map of its global route: `runs/images/R2_6_grt_congestion.png`.

**Status: not signed off.** The whole sign-off run on the routed design (run R2: modes `func` and
`shift`, corners slow, typical and fast) ends SIGNOFF FAIL with 26 checks passed and 3 failed: `size`
(1 item), `slack` (1 of 39 items) and `electrical` (8 of 19 items). Each miss is now in `signoff/pending`
and under Open items; the run was made before those rows were listed, so it reads FAIL, not OPEN. DRC, LVS, routing, antennas, IR drop, clocks, crossings, equivalence and gate-level
simulation pass.

## Targets and results

Sign-off figures are from run R2 (RTL f6138e0, flow through detailed routing at 49b7108, ECO and final
stage at 0d5fa69; sign-off configuration be41638), `runs/excerpts/R2_signoff_summary.txt`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, slow_1p08V_125C | setup and hold slack at least 0 | setup -0.706 ns, 88 of 32,743 endpoints, TNS -17.7 ns: missed; hold +0.168 ns | R2 |
| Core clock, func, typ_1p20V_25C | slack at least 0 | setup +1.634 ns, hold +0.090 ns | R2 |
| Core clock, func, fast_1p32V_m40C | slack at least 0 | setup +2.169 ns, hold +0.029 ns | R2 |
| Scan shift, 40 ns, all three corners | slack at least 0 | setup at least +2.089 ns, hold at least +0.029 ns | R2 |
| Port registers | within 0.5 ns of the mean arrival (with macros) | 0.178 ns at slow (clk_core), 0.037 ns (clk_cfg); 0 of 170 and 75 over | R2 |
| Clock-pin slew, typical | at most 150 ps | 127.6 ps | R2 |
| Slew, capacitance, fan-out | Liberty's | fan-out met; 9 chip-buffer SRAM input pins over slew, 4 SRAM output nets over 64 fF: missed | R2 |
| Throughput | at most 36.0 core clocks per soft symbol | 36.000 | R2 bench |
| Function | bit-exact to the C model | 11 of 11 bench runs pass; gate-level on the synthesis and final netlists, 4 starts each: 22 of 22 | R2 |
| Rotation loop | at most 22 core clocks | 15 in both lanes (LOOP_LAT) | R2 bench |
| Coverage | 90% lines and branches | lines 99.45%, branches 98.74% | R2 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | R2 |
| Cells | about 32,000; sign-off bar 96,000 logic cells | 101,529 logic cells (212,850 with buffers and ties), 15,909 registers: missed | R2 |
| Outline | 4:1, 53% at the floorplan | die 4309.44 x 1077.30 um, core 4289.28 x 1054.62 um; 52.9% at the floorplan, 66.5% routed | R2 |
| Macros | 5 SRAMs | 1 RM_IHPSG13_1P_256x64, 4 RM_IHPSG13_2P_256x32; 478,247 um2 | R2 |
| Scan | full scan, 8 chains | 8 chains of 1,988 to 1,989 flops, 4 lock-up latches; flush of the final netlist 8 of 8 | R2, own check |
| Routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | 0 nets above Metal5, 0 supply above TopMetal1; 0 router violations, 0 opens, 0 shorts | R2 |
| TopMetal2 | free for the top level; TM2.bR spacing | 0 shapes; own check passes | R2, own check |
| Static IR drop | at most 2% per rail | VSS 0.120% (1.44 mV), VDD 0.117% (1.40 mV) | R2 |
| Power | reported | 165.4 mW at typ_1p20V_25C on the workload run (clock 62.1, sequential 57.8, combinational 39.7, SRAMs 5.8 mW) | R2 |
| DRC, LVS | clean | DRC 0 markers over 590 rules (main rules; extra rules not run), LVS clean: 575,273 instances, 151,106 nets | R2 |
| Four-state reset | no control output unknown after reset | 0 X or Z over 9,516 core edges | own check |

## RTL freeze

The RTL is frozen at commit f6138e0; it is unchanged since. Later RTL changes need a reason from a report, a
review or a failing test.

| Figure | Value | Source |
|---|---|---|
| Standard-cell area with scan flops, at the floorplan | 1,914,531 um2 (111,969 cells) | R2, 2_floorplan |
| Macro area | 478,247 um2 (5 SRAMs) | R2, 2_floorplan |
| Utilisation at the floorplan | 52.90% | R2, 2_floorplan |
| Die | 4309.44 x 1077.30 um (4.0:1) | R2 |
| Core | 4289.28 x 1054.62 um | R2 |

## Cells per unit

Yosys 0.69 `synth` and `abc` on the IHP slow library, hierarchy kept, before scan and buffering
(run S1, commit e58fe5a).

| Unit | NUM_LANES = 2 | NUM_LANES = 1 |
|---|---|---|
| front end (regs, sched, despread, sym_out, chip_buf, code_fifo, cfg_if) | 7,500 | 7,140 |
| cmac with multiplier, per lane | 7,770 | 7,780 |
| rot with CORDIC pair, gain multiply and reciprocal, per lane | 24,860 | 24,820 |
| bank ports, per lane | 840 | 850 |
| stc | 74,460 | 40,600 |

`NUM_LANES` stays 2: one lane serves 8 users and halves the throughput. The planned size in the
specification is corrected to about 75,000 cells; the requirements' 32,000 is not met (Open items).

## Clone report

Every register of the rotation engines and MACs that drives more than 40 loads is copied at placement, from
the placed timing (`flow/clone.tcl`): 35 registers, 107 copies, loads split by location into groups of at
most 40. The table gives each original's and copy's loads and slack before and after, slow corner, func
(run R2): `runs/excerpts/R2_4_place_clones.txt`. Before cloning 7 of the 142 instances had negative slack
(worst -0.593 ns); after repair all are positive (lowest +0.028 ns). Copies share D, clock, reset, SCD and
SCE with their originals, so chains and capture are unchanged; sign-off's equivalence and the scan flush
pass with them.

## Closed
- Specification, interface, integration notes and review table: `doc/specification.rst`,
  `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`.
- C model with a double-precision reference and 30 model tests (`make model-test`).
- Full RTL at full size: two lanes, 16 users, five SRAMs, scan ports, reset synchronisers with the test-mode
  bypass, 289 clock gates. Unit tests of the rotation engine, the lane and the front end (`make unit-test`).
- Top-level bench: 11 runs, every soft symbol and tag compared with the model; coverage and mutants at
  their bars; all in CI (`make function`).
- Own checks: four-state reset simulation in Icarus (`make fourstate`, fails on a copy without one reset);
  scan flush of the eight chains on a stage's netlist (`make scan-flush`, fails on a tied SCE, a tied SCD
  or a miswired clone); TopMetal2 spacing of the GDS (`make check-topmetal2`, fails on its self-test case).
- Flow stages, each saving a database under `build/flow/`: synthesis (ORFS), floorplan, scan, placement
  with register clones, clock tree with functional and shift hold repair, global route with antenna cells at
  the SRAMs, detailed route, extraction and ECO, final with GDS; hand-off views (`make views`).
- Whole sign-off run on the routed design in both modes and three corners (R2), recorded in
  `runs/signoff.csv`.
- Port-register skew at the tree is measured by sign-off's `clocks` check (0.178 ns at most); the
  project writes no copy of it.

## Open items
- Setup at slow_1p08V_125C: -0.706 ns, 88 endpoints (R2, `runs/excerpts/R2_worst_setup_path.txt`). The
  worst path runs through weak repeaters of nets that the ECO rerouted (a `buf_1` drives 258 fF at 1.6 ns).
  Others: rotation-engine operand selects from `issue2_a_tag` (-0.70 ns) and the chip-buffer read
  registers into the despreader (skew between their clock-gate branches, 0.74 ns in R1). A second ECO
  round on R2's database stopped twice in the incremental global route (RSZ-0074, GRT-0703; run R3,
  `runs/R3.rst`) and is not in the flow.
- Electrical: 9 `A_DIN` pins of the chip-buffer SRAM over its 0.595 ns slew limit (worst 0.983 ns, slow)
  and 4 `A_DOUT` nets over its 64 fF (worst 78.7 fF, slow; antenna diodes count). The ECO's
  `repair_design` runs after `read_spef` and sees no wires (EST-0027), so it leaves these; the fix is the
  electrical repair on placement estimates ahead of the SPEF (R3's next step).
- Size: 101,529 logic cells against sign-off's 96,000 and the requirements' about 32,000. One lane halves
  the throughput; no function may be cut. DR-8 stays open.
- The kit's extra DRC rules and the density rules were not run (`decks.extra_rules = false`, allowed over
  10,000 cells as at a release): the whole run with them ran out of memory in R1.
- Survivors of the mutant draw: 14 and 17 unobservable at the ports, 22 (HALTED timing, left free by the
  interface), 25 not proved equivalent; control 100, 101, 106, 108 not worked.
- The hand-off Liberty models are written from the final stage's SPEF of each corner; no shift-mode model.
- The bench's 11 runs took 55 s under load in R2 (42 s in R1), over the 40 s that sign-off asks of them.

## Build and test

Tools the project needs, all on the machine: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus, KLayout, gcc, Python 3
with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

- `make test`: the test command that CI runs (about 20 minutes): model tests, unit tests, sign-off's
  function checks (bench, coverage, mutants), the four-state check, the flow through the scan stage with
  the floorplan and scan check, the scan flush of the scan-stage netlist, and sign-off's early checks.
- `make signoff`: the flow to GDS with the ECO, the views, the whole sign-off run, then the scan
  flush of the final netlist, the TopMetal2 check and the four-state check. About 3 hours at 4 threads and
  the router at 8; sign-off alone peaks near 20 GB.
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
| CI | 4392a46, 73f02ef | `.ci/run` from a fresh clone, empty HOME | passed in 18 and 19 min |
