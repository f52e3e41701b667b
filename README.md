# stc: space-time MMSE combiner macro

`stc` is the space-time MMSE combiner of one sector of a CDMA base-station receiver, hardened flat on
IHP SG13G2 at a 138.24 MHz core clock. It despreads four antennas and two fingers for each of 16 users
at spreading factor 16 and adapts each user's eight combining weights on every symbol by inverse-QR RLS,
with CORDIC Givens rotations in two lanes. It holds five SRAMs: a 256x64 chip buffer and four 256x32
two-port factor banks.

![Placed stc](runs/images/4_place.png)

Placement of run P3 (commit in the Runs table): chip buffer at the south-west corner, lane 0 banks at the
west end of their band, lane 1 banks mirrored at the east end, pins on their edges.

**Status: not signed off.** The design is taken through placement. Clock tree, routing, GDS and a whole
sign-off run are open (see Open items).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.234 ns (138.24 MHz) | placed WNS -0.13 ns, TNS -0.69 ns in func (10 endpoints); shift met (slow corner, ideal clock, placement parasitics) | P3 |
| Throughput | at most 36.0 core clocks per soft symbol | 36.000 | bench workload, B1 and B2 |
| Function | bit-exact to the C model | 10 of 10 bench runs pass | B1 and B2 |
| Rotation loop | at most 22 core clocks | 15 in both lanes (LOOP_LAT, RTL) | B1 and B2 |
| Coverage | 90% lines and branches | lines 99.3%, branches 98.3% | C1 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (83%): missed; 14 of 20 control (70%): met | C2 |
| Cells | about 32,000 | 74,460 before scan (Yosys, hierarchical, commit e58fe5a); ORFS after buffer removal 92,300 at e58fe5a, 101,500 at f6138e0 | S1, P3 |
| Outline | 4:1, 53% at the floorplan | die 4309.44 x 1077.30 um (4.0:1), 52.9% at the floorplan, 59.2% placed | P3 |
| Macros | 5 SRAMs | 1 RM_IHPSG13_1P_256x64, 4 RM_IHPSG13_2P_256x32; 478,247 um2 | P2 |
| Scan | full scan, 8 chains | 8 chains of 1,953 to 1,954 flops, lock-up latches between domains | P2 |
| Routing layers | Metal2 to Metal5, grid Metal5 and TopMetal1 | placement check passes (14 of 14) | P2 |
| Setup and hold, both corners | slack at least 0 | not measured: no clock tree yet | - |
| Static IR drop | at most 2% per rail | not measured | - |
| DRC, LVS | clean | not run: no GDS yet | - |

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

## Closed
- Specification, interface and review table: `doc/specification.rst`, `doc/interface.rst`,
  `doc/design_review.rst`.
- C model with a double-precision reference and 26 model tests (`make model-test`): fixed point within
  0.22 dB of double precision and of textbook RLS for k = 4 and 8; DR-1; the forgetting factor on the stored
  factor; decision-directed lock without training.
- Full RTL at full size: two lanes, 16 users, five SRAMs, scan ports, reset synchronisers with the test-mode
  bypass, 289 clock gates.
- Unit tests of the rotation engine, the lane and the front end (`make unit-test`), each bit-exact to the
  model where it computes.
- Top-level bench: 10 runs, every soft symbol and tag compared with the model, about 13 s together.
- `signoff run signoff/stc.toml --only lock,design,bench`: PASS (run B1).
- Constraints for `func` and `shift`; floorplan, scan and placement stages; the CI check of the floorplan and
  scan targets.

## Open items
- Cell count: 74,460 against about 32,000 (rotation engine 24,860 per lane). No function may be cut; the
  gain multipliers and contexts are the candidates for a smaller implementation.
- Placed timing: WNS -0.13 ns, TNS -0.69 ns (run P3), within the trial target of -0.36 ns but not met:
  9 endpoints in the CORDIC stages (a prefix-adder cell driving 50 fF), 1 in `cfg_if`'s read select. Hold
  is not repaired yet (-0.26 ns at the chip-buffer inputs).
- Size: the prefix adders of P3 raise the ORFS netlist to about 101,500 logic cells, over sign-off's size
  bar of 96,000 (1.5 times the limits' 64,000); the size check has not been run.
- Mutants: 25 of 30 caught against a bar of 26 (run C2); control 14 of 20 meets its bar. Survivors 4 and
  101 need new model cases, 18, 22, 99, 105 and 107 directed scheduling tests (`signoff/pending`).
  Mutants are not yet in CI.
- Clock tree, routing, antenna repair, fill, GDS, LEF, Liberty and SPEF views: not built yet.
- Whole sign-off run: not run. Four-state (Icarus) check, scan flush test, IR drop, DRC and LVS: not run.
- The clone report (registers over 40 loads in the rotation and MAC pipelines): not written; it needs
  placed timing that is nearly met.

## Build and test

Tools the project needs, all on the machine: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus, KLayout, gcc, Python 3
with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

- `make test`: the test command that CI runs: model tests, unit tests, the sign-off bench, and the flow
  through the scan stage with the floorplan check and sign-off's early checks.
- `make cases`: regenerates the bench cases in `tests/cases/` from `model/gen_cases.py`.
- `make synth floorplan scan place`: the flow stages, each saving a database under `build/flow/`.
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
