# stc: space-time MMSE combiner macro

`stc` is the space-time MMSE combiner of one sector of a CDMA base-station receiver, hardened flat on
IHP SG13G2 at a 138.24 MHz core clock. It despreads four antennas and two fingers for each of 16 users
at spreading factor 16 and adapts each user's eight combining weights on every symbol by inverse-QR RLS,
with CORDIC Givens rotations in two lanes. It holds five SRAMs: a 256x64 chip buffer and four 256x32
two-port factor banks.

![Routed stc](runs/images/R13_8_final_small.png)

Routed layout of run R13: chip buffer at the south-west corner, lane 0 banks at the
west end of their band, lane 1 banks mirrored at the east end, pins on their edges. Full size:
`runs/images/R13_8_final.png`; the metal fill on Metal2 and Metal3 in an 80 x 50 um window (R11):
`runs/images/R11_fill_detail.png`; placement by unit (R6): `runs/images/R6_4_place_units.png` (legend
`runs/excerpts/R6_4_place_units.txt`).

**Status: not signed off. Run R13, R12's layout of the RTL mend of 61dcc53 with a fourth ECO round
(repeaters on the `clk_cfg` port net, setup repaired to a margin of 0.06 ns for the metal fill), ends
SIGNOFF OPEN: 28 checks pass; open are size (about 32,000 cells asked for, 3.6 times that in logic cells;
`signoff/pending`) and drc on TM2.c alone (TopMetal2 is the top level's; `tool:` row).** `signoff run
signoff/stc.toml --record` in R12's clone at fa8163e, alone on the machine but for `make proofs`
(`runs/excerpts/R13_signoff_summary.txt`, `runs/R13.rst`): setup +0.033 ns at slow, hold +0.051 ns at
fast, every mode and corner; lvs 11 of 11, routing 6 of 6, IR drop 0.124%, 157.5 mW. Every own check passes
on R13: scan flush 8 of 8, TopMetal2, four-state, the clock report (`clk_cfg` tree slew 0.176 ns at slow),
the clone report, the fill timing (setup at slow +0.020 ns with the fill extracted as grounded metal), the
six proofs and the strict antenna check (0 markers). The layout came from `make signoff` in a fresh clone at
5f61505 (R12), resumed at 2719c8a (third ECO round) and at a2ceffc (fourth). No release run on R13. Release
1.2 (tag v1.2, c5a396e, RTL before the mend) ended SIGNOFF FAIL on TM2.c alone.

## Targets and results

Sign-off figures are from run R13's whole sign-off run at fa8163e (`runs/excerpts/R13_signoff_summary.txt`,
`runs/signoff.csv`) unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func and shift, slow_1p08V_125C | setup and hold slack at least 0 | setup +0.033 ns (worst: lane 0's CORDIC stage 7, `cordic_b.g_stage[6].field_q[14]` to `g_stage[7].y_q[19]`, `runs/excerpts/R13_worst_setup_path.txt`); hold +0.051 ns worst over corners: met | R13 |
| Core clock, typ and fast corners | slack at least 0 | met (sign-off `slack`: 39 of 39 items) | R13 |
| Clock-pin slew, typical | at most 150 ps | 129 ps worst, at `scan_lockup_4_4/GATE_N` (sign-off `clocks`: 16 of 16 items) | R13 |
| Port registers from the mean clock arrival | clk_core 0.5 ns, clk_cfg 0.6 ns (sign-off, func) | clk_core 0.231 ns, clk_cfg 0.243 ns at slow: met | R13 |
| Slew, capacitance, fan-out | Liberty's, SRAM pins included | met (sign-off `electrical`: 19 of 19 items) | R13 |
| Throughput | at most 36.0 core clocks per soft symbol | 36.000 | R13 bench |
| Function | bit-exact to the C model | sign-off `bench` 16 of 16 items (12 runs, `debt` and `initdiag` chained); gate-level on the synthesis and final netlists: 24 of 24 | R13 |
| Rotation loop | at most 22 core clocks, 15 specified | 15 in every update of both lanes at the factor-bank SRAM pins, on RTL (bench) and on the final netlist (`runs/excerpts/R13_loop_latency_final.txt`: lane 0 9,216 write-backs, lane 1 8,928, min 15 max 15) | R13 |
| Coverage | 90% lines and branches | lines 99.5%, branches 98.7% | R13 |
| Mutants | 85% of 30, 70% of 20 control | 93.3% (28 of 30), 85% (17 of 20); survivors 14, 25, 100, 101, 108, each shown equivalent by a proof in `tests/proofs` (`make proofs`: six proofs pass, each broken copy fails) | R13 |
| Cells | about 32,000 standard cells (sign-off `size`: at most 48,000, a ratio of 1.5) | missed: 242,530 cells after synthesis (7.6 times), 115,795 of them logic cells (3.6 times), the rest buffers and ties; sign-off `size` open on its `signoff/pending` row | R12, R13 |
| Outline | 4:1, fixed at RTL freeze, die at most 4,642,560 um2 | die 4309.44 x 1077.30 um (4,642,560 um2); 68.57% of the core after routing | R13 |
| Macros | 5 SRAMs | 1 RM_IHPSG13_1P_256x64, 4 RM_IHPSG13_2P_256x32; 478,247 um2 | R13 |
| Routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes (6 of 6); 7.54 m of wire, 0 router violations | R13 |
| Static IR drop | at most 2% per rail | VSS 0.104%, VDD 0.124% | R13 |
| Power | reported | 157.5 mW at typ_1p20V_25C on the workload run | R13 |
| DRC, LVS | clean | lvs 11 of 11; drc with the density rules on the filled GDS (590 rules): every rule met but TM2.c (TopMetal2 0.00% against 25% global: the top level's layer; `tool:` row); the kit's extra rules: not run on R12's or R13's layout (on R11's, all six sets 0 markers: D4, `make drc-extra`, 4 h 07 min) | R13, D4 |
| Metal fill | the kit's density rules, Metal1 to TopMetal1 | Metal1 46.59%, Metal2 36.47%, Metal3 37.14%, Metal4 49.82%, Metal5 53.52% (35% to 60%), TopMetal1 36.14% (25% to 70%); every window met; 751,535 shapes (`runs/excerpts/R13_density.txt`, `runs/excerpts/R13_fill.txt`) | R13 |
| Timing with the fill | setup at slow and hold at fast at least 0, fill extracted as grounded metal | met: setup at slow +0.033 ns bare, +0.020 ns with the fill (func); hold at fast +0.051 to +0.046 ns; clk_cfg tree slew 0.176 to 0.183 ns at slow, clk_core 0.284 to 0.290 ns (`runs/excerpts/R13_fill_timing.txt`) | R13, own check |
| Antenna, strict (GDS) | the kit's ratios with a diode counted only where joined at the layer checked | pass: 0 markers on 31 rules (`runs/excerpts/R13_antenna_strict.txt`); sign-off's `antenna` passes | R13, own check |
| TopMetal2 | free for the top level; TM2.bR spacing | 0 shapes, 0 violations | R13, own check |
| Clock tree, slow | insertion at most 4.2 ns, skew at most 1.0 ns, slew at most 0.3 ns (specification) | met: `clk_cfg` insertion 1.590 ns, skew 0.372 ns, slew 0.176 ns; `clk_core` 3.596 ns, skew 0.798 ns, slew 0.284 ns (`runs/excerpts/R13_clock_summary.txt`) | R13, own check |
| Scan | full scan, 8 chains | 8 chains of 1,996 to 1,997 flops, 116 placement copies beside them, 5 lock-up latches; flush of the final netlist: 8 of 8 | R13, own check |
| Four-state reset | no control output unknown after reset | pass (Icarus, RTL) | R13, own check |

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

A third change, at 61dcc53, mends two faults seen at the ports:
- `rtl/code_fifo.v`: the count of owed code words was 8 bits and stopped at 255, so after a longer code
  silence the words stayed misaligned until reset. It is now 38 bits (2^33 silent frames of 32 entries) and
  holds at its maximum (the interface, Code words). Bench run `debt` (256 and 300 words owed) fails on the
  RTL before the change and passes after it.
- `rtl/cmac.v`: each diagonal write of an initialisation read the live `INIT_DIAG`, so a write during an
  initialisation tore the diagonal. The value is now taken once, with the vector (the interface, Further
  rules). Bench run `initdiag` fails on the RTL before the change and passes after it.
- 55.99% of the frozen core at the floorplan (R12: 127,209 cells, 2,054,374 um2).

## Size

The requirements ask for about 32,000 standard cells; the macro misses it. R12's synthesised netlist holds
242,530 cells (7.6 times), 115,795 of them logic cells (3.6 times), the rest buffers and ties. Sign-off's
size check allows 48,000 (32,000 times its ratio of 1.5) and fails; the miss is listed in
`signoff/pending`. Two lanes are needed for the throughput, and each lane's rotation engine alone holds
24,860 cells (trial synthesis S1, commit e58fe5a; the specification, Cell count).

## Clock tree

`clk_core` and `clk_cfg` enter on the east edge. The tree builder's H-tree runs from roots at the sinks'
centroids, with repeaters every 250 um (100 um in R2), leaf clusters of at most 8 sinks within 100 um, and
the clock gates on the upper tree (the specification, Clock tree, with its targets: insertion at most
4.2 ns, skew within `clk_core` at most 1.0 ns, clock slew at most 0.3 ns at slow). `make clock-report`
measures insertion, skew and slew of each clock at each corner and mode on the final layout
(`flow/clock_report.tcl`; it fails on R2's layout, insertion 4.264 ns and slew 0.354 ns, on R12's, `clk_cfg`
slew 0.433 ns, and its fail demos on a missing SPEF, a tight limit and a cut table). On R13's final layout
at slow, `clk_core` arrives at 2.799 to 3.596 ns, skew 0.798 ns, worst tree slew 0.284 ns, sinks
0.120 ns; `clk_cfg` 1.219 to 1.590 ns, skew 0.372 ns, worst tree slew 0.176 ns, at the sinks: all met
(`runs/excerpts/R13_clock_summary.txt`).

- Clock port nets (fourth ECO round, `flow/clock_ports.tcl`): a clock port whose net reaches a load over
  200 um away gets an `sg13g2_buf_16` 10 um inside the core beside the port, and a further `sg13g2_buf_16`
  every 600 um towards loads beyond that. `clk_cfg`: two (`clkport_clk_cfg_*` at 4289.4 and 3689.4 um, on
  the port's row), since the tree builder places its root buffer beside the sinks, 1,006 um of wire from
  the port, and the SDC drives the port through `sg13g2_buf_4`. `clk_core`'s port drives one `sg13g2_buf_16` (`wire72480`) 129 um away
  and gets none.
- The tree stage splits gated branches over 8 sinks.
- The second ECO round adds one `sg13g2_buf_2` on the clock pin of 5 registers (useful skew, the last setup
  misses were captured 0.39 and 0.61 ns early), and on six clk_cfg leaves over 500 um 23 `sg13g2_buf_4`
  (one per pair of sinks within 150 um) and 25 `sg13g2_buf_8` repeaters, so that no hop from a leaf's
  driver exceeds 400 um. R8 had no repeaters: one `sg13g2_buf_16` drove buffers 991 and 1,152 um away,
  whose inputs read 0.312 ns.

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
final layout, slow corner, func: `runs/excerpts/R10_clone_report.txt` (R10's `make signoff`; R8's final
database gives the same table, `runs/excerpts/R8_clone_report.txt`). R10: 42 registers, 117 copies; no
rotation or MAC register is over 40 loads at placement or on the final layout (before cloning up to 602;
after, at most 40). Worst slack at Q: originals -0.586 ns before cloning, -0.001 ns at placement,
+0.028 ns on the final layout; copies +0.024 ns at placement, +0.044 ns final.

## Hand-off views

`make views` writes them into `build/flow/views/` from the final database and, for the GDS, the fill stage's
filled layout:

| View | Path |
|---|---|
| GDS, with metal fill on Metal1 to Metal5 and TopMetal1, no TopMetal2 | `build/flow/views/stc.gds` |
| LEF (abstract: pins on Metal2 and Metal3, supply pins on TopMetal1, obstructions Metal1 to Metal5 and TopMetal1) | `build/flow/views/stc.lef`, committed as `views/stc.lef` |
| Liberty, slow, func | `build/flow/views/stc_slow_1p08V_125C.lib`, committed as `views/stc_slow_1p08V_125C.lib` |
| Liberty, fast, func | `build/flow/views/stc_fast_1p32V_m40C.lib`, committed as `views/stc_fast_1p32V_m40C.lib` |
| Liberty, slow, shift (25 MHz; `scan_en` and `test_mode` carry arcs) | `build/flow/views/stc_shift_slow_1p08V_125C.lib`, committed as `views/stc_shift_slow_1p08V_125C.lib` |
| Liberty, fast, shift (25 MHz; `scan_en` and `test_mode` carry arcs) | `build/flow/views/stc_shift_fast_1p32V_m40C.lib`, committed as `views/stc_shift_fast_1p32V_m40C.lib` |
| Netlist | `build/flow/views/stc.v`; with supplies, for LVS: `build/flow/views/stc_pg.v` |
| SPEF, slow and fast | `build/flow/views/stc_slow_1p08V_125C.spef`, `build/flow/views/stc_fast_1p32V_m40C.spef` |
| SDC | `build/flow/views/stc_func.sdc`, `build/flow/views/stc_shift.sdc` |
| C model | `make model` builds `build/model/stc_model`; run it as `build/model/stc_model CASE_DIR -o expected.txt` |

`make views-commit` copies the LEF and the four Liberty models (func and shift, slow and fast) into `views/`
and regenerates the integration tables; sign-off's `rebuilt` check holds the committed copies to the rebuilt
views (R10: 3 of 3 pass, 0 Liberty entries differ; the shift models, rebuilt from R10's final database and
SPEF with `signoff run signoff/stc.toml --only rebuilt`: 5 of 5 pass, 0 Liberty entries differ).
The shift models leave `scan_en` and `test_mode` free of the shift constraints' case analysis, so that both
carry setup and hold arcs to both clocks: `scan_en` switches between shift and capture at the test clock,
and `test_mode` steers every register's reset.
Integration notes for the top-level owner: `doc/integration.rst`.

## Closed
- Specification, interface, integration notes and review table: `doc/specification.rst`,
  `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst` (DR-8 open: the size is missed).
- C model with a double-precision reference and model tests (`make model-test`).
- Full RTL at full size: two lanes, 16 users, five SRAMs, scan ports, reset synchronisers with the test-mode
  bypass, clock gates. Unit tests of the rotation engine, the lane and the front end (`make unit-test`),
  and the proofs (`make proofs`).
- Top-level bench: 13 cases (`tb/run.sh` runs 12, `reset` with a second seed aside; sign-off runs them as
  12 runs, `debt` and `initdiag` chained), every soft symbol and tag compared with the model; the rotation loop timed at
  the factor-bank SRAM pins on RTL and netlists; a listed fault (one more loop stage,
  `tests/faults/loop_extra_stage.patch`) turns it from pass to fail (sign-off `faults`, R10: pass).
- Mutant survivors: 17 and 106 are killed by the SRAM pin checks; 22 by the bench's HALTED check (HALTED at
  least 9 clocks after the lanes' last factor-bank access and none after it until resume, timed at the SRAM
  pins; caught by `test=halt`); 14, 101 and 108 are proved equivalent by `make proofs` (`tests/proofs`,
  SBY, abc pdr, each with a broken copy that fails); 25 and 100 by the same target's inductive proofs
  `entry_pending` and `vector_valid` (about 40 helper properties each, base and step by abc bmc3, CORDIC
  datapath black-boxed; each with a broken copy that fails). 25's extra pending clears change no readiness
  vector; 100's extra write to context 4 can follow only a reset mid-operation, and its data reaches rot's
  `wr_data` only while `wr_valid` is 0; proof `bank_write_data` (abc pdr, two copies of `bank_ports` with
  `wr_data` free while `wr_valid` is 0; broken copy fails) shows that such data reaches no output of
  `bank_ports` and no SRAM write. Sign-off still lists them: its own proof does not use the project's.
- Scan flush of the final netlist (`make scan-flush FLUSH_STAGE=final`, `tests/scan`): the tracer follows
  each chain from `scan_in` to `scan_out` with the placement copies beside their originals. A copy counts as
  its original once checked (same cell family; SCE, D, clock and reset from the same nets; SCD from the same
  stage at the same polarity), so the next stage or its copy may hang on either's output. R10's final
  netlist: 8 of 8 chains flush, 117 copies beside them (R8's: the same). Fail demos: `make -C tests/scan broken
  BREAK=sce|scd|clone|feed` (`feed`: a stage skipped through a copy's Q; chain 4 fails on R8's netlist).
- SRAM pins: buffers at every pin edge (`flow/sram_pins.tcl`) and a check at placement that fails the stage
  (`write_sram_pin_report`); R10's electrical items all pass (19 of 19).
- Placement estimates corrected to the extraction per corner from a measurement on R2's routed database
  (`flow/correlation.tcl`, `runs/excerpts/R2_correlation.txt`); repair on the global routes before detailed
  routing; wires cut every 400 um; the register port's clk_core registers in a region over the register file.
- Flow stages, each saving a database under `build/flow/`, from synthesis to GDS with the ECO; hand-off views.
- One command rebuilds every result from committed files: `make signoff` in a fresh clone. The last run
  of it from start to end is R11 (c5a396e, 213 min). R12 and R13 ran in parts: the flow from a fresh clone
  (R12), resumed at the third ECO round (R12) and at the fourth (R13), each whole sign-off run alone, the own
  checks one by one (`runs/R12.rst`, `runs/R13.rst`).
- Metal fill on Metal1 to Metal5 and TopMetal1 (`make fill`), clear of the clock trees and the critical
  nets: every density rule of those layers met on the filled GDS (R13); the fill's effect on timing measured
  with the fill extracted as grounded metal and judged in every run (`make fill-timing`; trial F1,
  `runs/F1.rst`).
- Shift-mode Liberty models at slow and fast, held to the rebuilt ones by sign-off (`rebuilt` 5 of 5).
- CI from a fresh clone with an empty HOME (`.ci/run`) passed in 24 minutes at 0893dc5 (1,418 s, beside
  R13's strict antenna check), at 0475058 (1,425 s, beside R12's fill timing) and at a643e35 (1,430 s, beside R12's detailed route); in 13 minutes (794 s) at 3174041, with the
  proofs moved to `make proofs` and the parts of `make test` two at a time (beside trial D2's sign-off
  run); earlier in 30 minutes at 9ddc111 and 28 at cc08405, and at c1fc27d, 1e23245, 3088705, d98eecd.

## Open items
- Size: about 32,000 standard cells asked for; R12 synthesises to 115,795 logic cells (3.6 times) and
  242,530 cells in all. Sign-off's `size` is open on its `signoff/pending` row (Size).
- No release run on R12's or R13's layout: a release lets no pending row stand, so it ends SIGNOFF FAIL on TM2.c and
  size. Releases 1.0 (tag v1.0), 1.1 (tag v1.1) and 1.2 (tag v1.2, c5a396e: SIGNOFF FAIL on TM2.c alone)
  are of the RTL before the mend.
- R9's sign-off run was stopped by the out-of-memory killer (R10's ECO ran beside it); R9 is no sign-off
  result.
- TM2.c: sign-off's `drc` holds the filled GDS to the density rules in every whole run
  (`decks.density = true`), and TopMetal2's global minimum (25%) fails at 0.00% (R13, sign-off 1.6d, tried again). It stays open in
  `signoff/pending` with a `tool:` reason: the requirements give TopMetal2 to the top level, so the macro
  holds none (0 shapes, `make check-topmetal2` stands in) and the top's own fill meets the rule; sign-off
  judges a whole-chip rule on the macro alone. So `make signoff` ends SIGNOFF OPEN, not PASS, and
  `signoff run --release` ends SIGNOFF FAIL on it (R11's release run; release 1.2 is not signed off).
- The kit's extra DRC rules are not in `make signoff` (`decks.extra_rules = false`; the release leaves them
  out over 10,000 cells). Run D4 (`make drc-extra` on R11's filled GDS, alone on the machine,
  `runs/D4.rst`): every set ends clean, in 4 h 07 min; set 0 (front-end, 181 rules) takes 4.0 h and set 4
  (latch-up LU.c, LU.c1) 3.1 h on one core each, up to 8.6 GB a session. `make drc-extra` runs them before
  each release instead. It has not run on R12's or R13's layout.
- Fill's effect on timing is bounded by `make fill-timing`, with the fill extracted as grounded metal;
  sign-off's own extraction reads no fill, so its slack and the views are of the layout without fill (the
  specification, Metal fill). With the fill, clk_core's skew at slow is 0.777 ns against the specification's
  1.0 ns (R13).
- The abstract's antenna values (`views/stc.lef`) and the four Liberty models come from R13's final
  database (commit 3f0b1f0); sign-off's `rebuilt` check holds them to the rebuilt views.
- `make antenna-strict` passes on R13's filled GDS: 0 markers on 31 rules (3,332 s, beside CI,
  `runs/excerpts/R13_antenna_strict.txt`). OpenROAD's `check_antennas`, which the flow's antenna rounds use,
  leaves the gate's Metal1 out of the cumulative ratio (R11: 199.73 where the kit's deck read 200.32 on one
  gate), so a gate within about 0.3% of the limit can pass the flow and fail this check; it stays in
  `make signoff`'s own checks.
- `flow/grt.tcl` places an `sg13g2_antennanp` beside each SRAM pin's net end as a margin; the kit's SRAM
  abstracts carry antenna values of their own (1,269 and 1,386 ANTENNA statements in the 1P and 2P LEFs).
- Input pins near the antenna limit inside the macro (upper bounds in the abstract): `code_data[29]` 210.8,
  `cfg_wdata[11]` 175.6; the top level needs diodes there (the integration notes, Antenna values).
- The ECO rounds' own view is optimistic on the nets they change (EST-0027): in R12 the second round saw no
  setup miss and its extraction read -0.191 ns; the third round, on that extraction, closed it (+0.02 ns). In R13 the fourth round
  repaired to +0.061 ns in its own view, and its extraction read +0.033 ns (sign-off's constraints).
- The first three ECO rounds (`flow/eco.tcl`) read the SDC before the extraction, so the port budgets,
  which count from the registers' mean clock arrival, are resolved on placement estimates: on R12's
  third-round extraction that read `chip_strobe`'s path at +0.016 ns where sign-off reads +0.003 ns. The
  fourth round (`flow/eco4.tcl`) reads the SDC again after the extraction and agrees with sign-off.
  `eco.tcl` stays as it is, so that the committed flow rebuilds R13's layout.
- R12's first whole sign-off run was stopped by the out-of-memory killer at 19.7 GB with the strict
  antenna check beside it (6.2 GB). Sign-off and its KLayout sessions need the machine to themselves.
- The bench's runs take 58 to 69 s together in R12's and R13's sign-off runs (61 s in R13's), over the 40 s that sign-off asks for
  (its note: gatesim and mutants get slow). Sign-off takes at most 12 bench runs, so `debt` and `initdiag`
  run as one chained run (`+test=debt +then=initdiag`); on the RTL before the mend that run stops in its
  `debt` part, and only `tb/run.sh initdiag` shows the INIT_DIAG fault alone.
- Bench run `initdiag` covers INIT_DIAG writes during re-initialisations while halted and while running.
  It does not cover the initialisations of the lock frame or of a resume: the model refuses an INIT_DIAG
  write that meets them rather than model it. Of its users, 1, 5 and 7 fail on the RTL before the mend;
  users 4 (writes 11 clocks before and 61 after the hand-off) and 9 (31 before) pass on both and check
  the model's before-and-after decision only. All its symbols are erasures (users in training); its check
  is the diagonal read through the debug port.

## Build and test

Tools the project needs, all on the machine: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus, KLayout, gcc, Python 3
with numpy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

- `make test`: the test command that CI runs (13 minutes from an empty build folder, beside other runs:
  flow 583 s, function 603 s, unit tests 215 s, four-state 92 s, model tests 3 s). Its parts run two at a
  time, none over 4 threads, so it stays within 8; each part ends with `make test: PART passed in N s`:
  - `flow`: the flow through the scan stage with the floorplan and scan check (`make ci-flow`), the scan
    flush of the scan-stage netlist (`make scan-flush`) and sign-off's early checks (`make early-flow`).
  - `function`: sign-off's function checks, lock, design, bench, coverage and mutants (`make function`).
  - `unit-test`: the unit tests of the lane, the front end and the rotation engine, and the CORDIC and
    prefix-adder equivalence proofs (`make unit-test`).
  - `fourstate`: the four-state check (`make fourstate`).
  - `model-test`: the model tests (`make model-test`).
- `make proofs`: the proofs that sign-off's surviving mutants change no output (`tests/proofs`), at 4 threads
  (3 minutes; 10 one after another in CI at 9ddc111). They are not in CI; `make signoff` runs them.
- `make signoff`: the flow to GDS with the ECO and the metal fill, the views, the whole sign-off run, then
  the scan flush of the final netlist, the TopMetal2 check, the four-state check, the clock-tree report,
  the clone report, the fill timing, the strict antenna check (35 min) and the proofs.
  `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. About 4 to 5 hours at 4 threads
  and the router at 8 (R11: 213 min without the third ECO round and the strict antenna check; R12's whole
  sign-off run alone 56 min, fill timing 25 min; R13's fourth ECO round 21 min with its extraction, its
  whole sign-off run 47 min at 20.4 GB peak beside the proofs); the sign-off process peaks near 20 GB and its KLayout
  sessions come on top: run nothing heavy beside it on a 48 GiB machine (R9's and R12's first sign-off runs
  were killed so).
- `python3 runs/make_excerpts.py RUN SIGNOFF_OUT FLOW_BUILD REPORTS "WHAT"`: a run's excerpts and pictures
  for `runs/`; `--release RUN SIGNOFF_OUT "WHAT"` the release run's summary.
  Every own check runs after the sign-off run, whatever its verdict; the target fails at the end and names
  the sign-off run and each own check that failed.
- `make fill-timing`: timing of both modes at slow and fast and the clock trees, with the fill extracted as
  grounded metal against the final stage's extraction; fails on negative setup at slow or hold at fast, or
  a clock-tree figure over its target at slow (`reports/9_fill_timing.txt`); `make fill-timing-fail-demo`
  shows it failing on a result 0.1 ns short and on a cut line.
- `make drc-extra`: the kit's whole DRC deck on the filled GDS, sign-off's drc with the extra rules from a
  copy of the configuration (patience 16), with each KLayout session's time and memory sampled
  (`runs/drc_monitor.sh`) and summed up by rule set (`runs/drc_summary.py`, `build/drc_extra_summary.txt`).
  Run it alone on the machine: sets 0 and 4 run on one core each, 4.0 and 3.1 h (D4).
- `make views`, `make views-commit`: the hand-off views, and the committed copies in `views/`. The abstract
  carries each signal pin's antenna values (`flow/lef_antenna.py`: gate and diffusion area, metal and cut
  area per layer, area ratio at the pin layer; the integration notes, Antenna values).
- `make antenna-strict`: the kit's antenna deck on the filled GDS with a diode counted only where it joins
  the gate at the layer checked (`flow/antenna_strict.sh`, a stricter copy of the installed deck written at
  run time); fails on any marker. `make antenna-strict-fail-demo` shows it failing on one inverter with a
  9,900 um2 Metal1 plate on its input (Ant.b on every metal). On R13's filled GDS: 0 markers, 56 min at
  4 threads beside CI (R12's: 0 markers, 62 min beside other runs; R11's: 35 min alone, 7.3 GB, 8 markers on one net).
- `make clock-report`, `make clone-report`, `make unit-picture`, `make congestion-map`: reports on the
  databases (`FLOW_REPORTS_FROM` names another build folder to read).
- `make synth floorplan scan place cts grt route eco eco2 eco3 eco4 final fill`: the flow stages, each saving a
  database under `build/flow/` (`FLOW_BUILD`); `fill` writes `filled.odb` and `filled.gds`, the final
  layout with metal fill on Metal1 to Metal5 and TopMetal1, which sign-off and `make views` read. A stage reruns when the content of one of its inputs changes. `eco`,
  `eco2`, `eco3` and `eco4` are the four ECO rounds, each after the first on the previous round's
  extraction; `eco4` puts repeaters on the clock port nets (`flow/clock_ports.tcl`) and repairs setup to a
  margin of 0.06 ns for the metal fill (`flow/eco4.tcl`). Never edit a stage's script
  while it runs: OpenROAD reads the script as it goes.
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
| R7 | RTL a50913f, flow to b584d30, clean clone; sign-off at ea6eb63 | prefix adders, two ECO rounds with register pull, useful skew and clk_cfg leaf buffers; `signoff run --record` | FAIL: clocks only (typ slew 206 ps on 2 clk_cfg pins); setup +0.026 ns, hold +0.050 ns; 29 checks pass |
| R8 | R7's clone at c6e1429, release at 1418281 | R7's second ECO round again, clk_cfg leaf buffers by distance; `signoff run --record`, then `--release` | record: FAIL on two stale pending rows only (clocks' items all pass); setup +0.026 ns, hold +0.050 ns; release at 1418281: SIGNOFF PASS, 31 checks |
| R9 | d041252, clean clone | `make signoff SIGNOFF_ARGS=--record` on R8's flow | flow repeats R8 stage for stage (final timing report equal line for line); sign-off killed by the out-of-memory killer after 729 s (20 checks passed); no result |
| T2 | R8's first ECO round, flow 23b75d5 | second ECO round with clk_cfg leaf repeaters, final, views; `signoff run --only` timing groups | clk_cfg slew 0.170 ns (R8 0.312); setup +0.026 ns, hold +0.050 ns; 11 of 11 groups pass; views committed (b7bf87e) |
| R10 | 23b75d5, clean clone (views b7bf87e); release at 879fa6a | `make signoff SIGNOFF_ARGS=--record`: flow, views, whole sign-off, own checks; then `--release` | SIGNOFF PASS, 30 checks; setup +0.026 ns, hold +0.050 ns; 158.3 mW; every own check passes; 174 min; release at 879fa6a: SIGNOFF PASS, 31 checks (tag v1.1) |
| D1 | R10's build, configuration copy with extra rules and density | `signoff run --only drc` | stopped unfinished after 62 min: density under the minimum on Metal1 to TopMetal1 (no metal fill), extra sets 1, 2, 3, 5 clean, sets 0 and 4 unfinished |
| F1 | R10's final database, flow 23b75d5 | fill variants, each extracted with the fill as grounded metal; `func` at slow and fast (`runs/F1.rst`) | platform rules: Metal2 16% in all; no keep-out: setup -0.20 ns; v7 (taken): Metal2 36.4%, setup +0.01 ns, hold +0.05 ns |
| D2 | R10's layout with the fill stage of 3174041 | `make fill fill-timing`, whole `signoff run -D flow_build` | SIGNOFF OPEN, 31 passed, drc open on TM2.c alone; density met on Metal1 to TopMetal1; 31 min, 20.8 GB peak |
| R11 | c5a396e, fresh clone; release on its build | `make signoff SIGNOFF_ARGS=--record`: flow, fill, views, whole sign-off, own checks; then `--release` | SIGNOFF OPEN on TM2.c alone (29 passed); setup +0.026 ns, hold +0.050 ns; 158.3 mW; every own check passes (fill timing +0.008 / +0.048 ns); 213 min; release: SIGNOFF FAIL on TM2.c alone, 30 passed (tag v1.2) |
| D3 | R11's build, clone at 3952b15 | `make drc-extra`: sign-off's drc with the extra rules, alone | sets 1, 2, 3, 5 clean (1,060 to 1,883 s); sets 0 and 4 not ended after 72 min; density: TM2.c alone (`runs/D3.rst`) |
| D4 | R11's build, clone at e21bc83 | `make drc-extra`: sign-off's drc with the extra rules, alone, to its end | every extra set clean (set 0 14,400 s, set 4 11,303 s, 8.62 GB peak); density: TM2.c alone; 4 h 07 min (`runs/D4.rst`) |
| A1 | R11's build, clone at e50446b | `make antenna-strict` on the filled GDS, 4 threads | FAIL: 8 markers, one gate at 200.32 against 200 on Metal4 (net `net53335`); 35 min, 7.3 GB (`runs/excerpts/R11_antenna_strict.txt`) |
| R12 | 5f61505, fresh clone; flow resumed at 2719c8a (third ECO round), views b0c406f | RTL mend 61dcc53 laid out; `make signoff SIGNOFF_ARGS=--record` to the views, then `signoff run --record` alone; own checks one by one (`runs/R12.rst`) | SIGNOFF OPEN: 28 passed; open: size (pending), drc on TM2.c (`tool:`); setup +0.003 ns, hold +0.051 ns; 157.5 mW; own checks pass but the clock report (clk_cfg slew 0.433 ns at slow) and the fill timing (setup -0.015 ns with the fill as grounded metal); strict antenna check 0 markers; no release run |
| R13 | R12's clone and build; fourth ECO round at a2ceffc, views 3f0b1f0, sign-off at fa8163e | `make eco4 fill views`, own checks, then `signoff run --record` alone (`runs/R13.rst`) | SIGNOFF OPEN: 28 passed; open: size (pending), drc on TM2.c (`tool:`); setup +0.033 ns, hold +0.051 ns; 157.5 mW; every own check passes: clk_cfg tree slew 0.176 ns at slow, setup with the fill +0.020 ns; strict antenna check 0 markers; no release run |
| CI | 4392a46, 73f02ef, 3088705, d98eecd, 1e23245, c1fc27d, cc08405, 9ddc111, 3174041, e50446b, 95d9350, a643e35, 0475058, 0893dc5 | `.ci/run` from a fresh clone, empty HOME | passed in 18, 19, 19, 27, 24, 37, 28, 30, 13, 14, 14, 24, 24 and 24 min (c1fc27d to 9ddc111 beside other runs and with the proofs, which 3174041 moves to `make signoff`; e50446b beside the strict antenna check; a643e35 beside R12's detailed route; 0475058 beside R12's fill timing; 0893dc5 beside R13's strict antenna check) |
