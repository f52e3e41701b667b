R10: make signoff from a clean clone, with the clk_cfg leaf repeaters (trial T2 first)
=====================================================================================

Aim: close the own clock report's one miss (R8: clk_cfg's worst tree pin 0.312 ns at slow against the
specification's 0.3 ns), then rebuild everything from committed files in one command and sign it off.

Cause
-----

R8's own clock report, read on R8's final database (slow corner, ``final_slow.spef``): the pin is the input
of ``clknet_3_0_0_clk_cfg_regs_leaf4_buf``, an ``sg13g2_buf_4`` that the second ECO round put beside two
register-port input registers at x = 3,549 um. Its leaf ``clknet_3_0_0_clk_cfg_regs`` is driven by one
``sg13g2_buf_16`` at x = 2,397 um and feeds four such buffers at x = 1,406, 2,471, 2,498 and 3,549 um:

- the far buffers' inputs: 0.296 ns (991 um from the driver) and 0.312 ns (1,152 um), with three antenna
  diodes beside each;
- the pins 100 um from the driver: 0.20 to 0.21 ns.

The near pins' slew shows that the driver's whole load (2.2 mm of leaf, four buffers, nine diodes) sets
it; the far pins add the wire's own delay.

Fix (23b75d5)
-------------

``buffer_long_clock_leaves`` (``flow/pull_registers.tcl``, second ECO round): a group buffer more than
400 um (Manhattan) from its leaf's driver is fed through ``sg13g2_buf_8`` repeaters on the straight line
between them, evenly spaced, so that no hop exceeds 400 um. The specification's clocking section states
it.

Trial T2
--------

R8's ``7_eco.odb`` and its extraction, the second ECO round and the final stage of the fix run by hand in a
development build (the stage scripts with ``make eco2 final``'s environment). The first try stopped in the
final stage: each repeater had its net's name (``final: 25 instances share their names with nets``); the
repeaters were renamed ``*_buf`` in T2's database, and the fix names them so.

- 23 group buffers and 25 repeaters on six clk_cfg leaves; 353 nets changed, one antenna round; 1,635 s.
- Own clock report: clk_cfg at slow 1.466 to 2.178 ns, skew 0.713 ns, worst tree pin 0.170 ns
  (``wire73966/A``), sinks 0.054 ns; clk_core unchanged (3.752 ns, 0.967 ns, 0.277 ns). All met.
- ``signoff run --only lock,design,parasitics,clocks,slack,electrical,corners,crossings,constrained,
  exceptions,sdc -D flow_build=<T2>``: SIGNOFF PARTIAL, 11 of 11 pass; setup +0.026 ns, hold +0.050 ns;
  clk_cfg port registers 0.510 ns from their mean at slow (limit 0.6 ns; R8 0.361 ns).
- Views written from T2's final database and committed (b7bf87e): abstract byte-equal to R8's; both Liberty
  models changed in the clk_cfg arcs (mean clk_cfg arrival 1.466 ns at slow in the model's session).

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at 23b75d5 with an empty build folder, OpenROAD at
4 threads, the router at 8; 174 min to the end of the own checks. While its second ECO round ran, the clone
was fast-forwarded to b7bf87e: that adds T2's views and documents only, changes no stage input, and no stage
reran.

- Stage times: synthesis to detailed route as R9; ECO rounds 1,684 and 1,856 s; final 290 s; views 5 min.
- The placement and global-route summaries equal R9's line for line; the second ECO round adds the same 23
  buffers and 25 repeaters as T2; the final stage's timing report equals T2's line for line (setup
  +0.03 ns, hold +0.05 ns, TNS 0).

Sign-off
--------

SIGNOFF PASS, 30 checks passed; lock (the clone has no lock folder), frozen, levels and record not
applicable (``excerpts/R10_signoff_summary.txt``). 1,304 s to the last deck.

- slack 39 of 39: setup +0.026 ns at slow (``excerpts/R10_worst_setup_path.txt``: the chip buffer's read
  path, as in R8), hold +0.050 ns at fast.
- clocks 16 of 16: clock-pin slew at typ 77 ps; port registers from the mean at slow: clk_core 0.138 ns,
  clk_cfg 0.510 ns.
- rebuilt 3 of 3: the committed views equal R10's (LEF byte for byte, 0 Liberty entries differ).
- gatesim 22 of 22; the rotation loop on the final netlist: 15 clocks in every update of both lanes
  (``excerpts/R10_loop_latency_final.txt``).
- power 158.3 mW at typ on the workload; IR VSS 0.122%, VDD 0.105%; DRC and LVS clean (main rules).

Own checks
----------

- Scan flush of the final netlist: 8 of 8 chains, 117 placement copies beside them.
- TopMetal2: 0 shapes, 0 violations. Four-state: pass.
- Clock report: pass, both clocks, all three targets at slow (``excerpts/R10_clock_summary.txt``).
- Clone report: 42 registers, 117 copies, none over 40 loads (``excerpts/R10_clone_report.txt``).

Release run
-----------

``signoff run signoff/stc.toml --release`` on R10's build in the same clone, fast-forwarded to 879fa6a
(R10's records; no stage input changed), 1,490 s: SIGNOFF PASS, 31 passed; lock, frozen and levels not
applicable (``excerpts/R10_release_summary.txt``). The kit's extra DRC rules and density are not run at a
release of over 10,000 cells (sign-off's note). Tagged v1.1.

Trial D1: extra DRC rules and density
-------------------------------------

``signoff run <copy of signoff/stc.toml with decks.extra_rules and decks.density true> --only drc`` on R10's
build, beside CI; stopped after 62 min, no verdict.

- Density table (1,071 s): Activ 35.71% (35 to 55), GatPoly 18.21% (at least 15), Metal1 30.83%, Metal2
  13.24%, Metal3 16.93%, Metal4 10.42%, Metal5 11.00% (35 to 60), TopMetal1 5.82% and TopMetal2 0.00% (25 to
  70). 87 markers: 20 each of M2Fil.h to M5Fil.h, and the whole-layer rules. The macro holds no metal fill.
- Extra rule sets 1, 2 and 3 (latch-up) and 5 (metal, fill and slot rules): 0 markers.
- Sets 0 (front-end layers, 181 rules) and 4 (latch-up) had not ended after 58 min; they were stopped.
