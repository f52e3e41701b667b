R12: layout of the RTL mend (61dcc53), from a fresh clone, with a third ECO round
==================================================================================

Aim: lay out the RTL with the owed-word count and the one-time INIT_DIAG read, and sign it off whole, with
the cells limit back at the requirements' 32,000.

Run
---

- Fresh clone at 5f61505 (RTL 61dcc53, limits and pending row for the size), empty build folder under
  /var/cache, ``make signoff SIGNOFF_ARGS=--record`` from 01:56. OpenROAD at 4 threads, the router at 8.
  The bench builds of the new runs and CI ran beside it until 03:30.
- Stage times: synthesis 236 s, floorplan 16 s, scan 142 s, placement 912 s, tree 316 + 130 s, global
  route 1,170 s, detailed route 3,705 s (one antenna round: 4 nets, then 0), ECO rounds 2,554 s (with
  one antenna round) and 1,237 s (each after a 190 to 199 s extraction), final 417 s, fill 689 s.
- Synthesis: 224,697 cells in the netlist by instance count (126,641 buffers, 2 ties); placement: 127,209
  cells at the floorplan, 2,054,374 um2, 55.99% of the frozen core.
- The final stage read setup -0.19 ns at slow (TNS -1.45 ns): 13 endpoints of lane 0's CORDIC stage 7
  (``runs/excerpts/R12_eco2_worst_setup_path.txt``; launch clock 3.483 ns, capture 3.121 ns). The second
  ECO round had found no setup miss in its own view. Sign-off was stopped after 9 minutes (2 checks
  passed); nothing from it is used.

Third ECO round
---------------

- Trial on a copy of R12's ``7_eco2.odb`` with the committed ``extract.tcl`` and ``eco.tcl``
  (FLOW_ECO_FROM=7_eco2, FLOW_ECO_TO=7_eco3, 4 threads, router at 8), 05:08 to 05:33: extraction -0.191
  ns; repair resized 5 cells and swapped 3 pins' inputs, 59 nets rerouted (1,136 s); its extraction reads
  setup +0.02 ns, hold +0.05 ns.
- Commit 2719c8a adds the round to the flow (``make eco3``; the final stage reads ``7_eco3.odb``).
- The clone was brought to 2719c8a and ``make signoff SIGNOFF_ARGS=--record`` started again at 05:37. The
  trial's ``7_eco3.odb``, extraction SPEF and logs were copied into the build, and make's own stamp rule
  wrote ``stamps/eco3.sha256``: same scripts, same settings and thread counts, same ``7_eco2.odb`` (equal
  by ``cmp``), so the round was not run a second time. Final 535 s: setup +0.02 ns, hold +0.05 ns, TNS 0.
  Fill 908 s. Views 796 s.
- make left the abstract and netlists of the views (``stc.lef``, ``stc.v``, ``stc_pg.v``) from the second
  round's database, as it read the date of ``final.odb`` (a target without a recipe) only once. Commit
  f668ddb gives such files an empty recipe; ``make views`` in the clone at f668ddb rebuilt the three
  (19 s), and b0c406f commits the views.

Fill
----

- ``reports/9_fill.txt``: Metal1 89,359 shapes, Metal2 173,053, Metal3 132,484, Metal4 183,790, Metal5
  155,846, TopMetal1 16,957. Kept clear: 4,241 clock nets, 590 signal nets under 0.15 ns and 4,654 under
  0.45 ns.

Sign-off
--------

- First whole run (from the make at 05:37): stopped by the out-of-memory killer after 1,514 s (the
  sign-off process at 19.7 GB), while the strict antenna check ran beside it (6.2 GB). Up to then: 23
  checks passed, among them slack 39 of 39, electrical 19 of 19, clocks 16 of 16, gatesim 24 of 24,
  bench 16 of 16, equiv 6 of 6; rebuilt failed on the views committed from R11; size open (pending row).
  No verdict.
- Second whole run: ``signoff run signoff/stc.toml --record`` in the clone at b0c406f (views from this
  layout committed), alone on the machine, 07:01 to 07:57 (about 3,300 s): SIGNOFF OPEN, 28 checks passed;
  open: size (115,795 cells, buffers and ties aside, against 48,000; its ``signoff/pending`` row) and drc
  (TM2.c, TopMetal2 0.00% against 25% global; its ``tool:`` row); not applicable: lock (no lock folder
  beside the clone), frozen, levels, record (17 figures written to ``signoff.csv``)
  (``excerpts/R12_signoff_summary.txt``).
- Setup +0.003 ns at slow (``chip_strobe`` to ``u_chip_buf.memory_write``), hold +0.051 ns at fast;
  rebuilt 5 of 5; lvs 11 of 11; routing 6 of 6 (7.54 m of wire); IR drop VSS 0.104%, VDD 0.124%; power
  157.5 mW; port registers 0.231 ns (clk_core) and 0.298 ns (clk_cfg) from the mean; gatesim 24 of 24;
  bench 16 of 16 (64 s of runs, over sign-off's 40 s); mutants 28 of 30 and 17 of 20.

Own checks
----------

- Scan flush of the final netlist: 8 of 8 chains (1,996 to 1,997 flops, 5 lock-up latches). TopMetal2 of
  the filled GDS: 0 shapes, 0 violations. Four-state: pass (from the make at 05:37, after the first
  sign-off run).
- Strict antenna check (``flow/antenna_strict.sh`` on a copy of the filled GDS, beside the views and the
  first sign-off run): PASS, 0 markers on 31 rules, 3,731 s (``excerpts/R12_antenna_strict.txt``).
- Proofs (``make proofs``, beside the second sign-off run): all six pass, each broken copy fails, 538 s.
- Clone report (``make clone-report``): 43 registers, 116 copies; none over 40 loads at placement or on the
  final layout; worst slack at Q +0.003 ns at placement, +0.016 ns final (``excerpts/R12_clone_report.txt``).
- Clock report (``make clock-report``): FAIL. ``clk_cfg``'s worst tree slew at slow is 0.433 ns (limit
  0.3 ns), at ``clkbuf_0_clk_cfg/A``, the root buffer 1,006 um of wire from the port; ``clk_core`` passes:
  insertion 3.596 ns, skew 0.798 ns, slew 0.284 ns (``excerpts/R12_clock_summary.txt``).
- Fill timing (``make fill-timing``, 1,514 s): FAIL. With the fill extracted as grounded metal, setup at
  slow -0.015 ns in func (+0.004 ns without; TNS -0.015 ns), hold at fast +0.046 ns; ``clk_cfg`` slew
  0.447 ns (``excerpts/R12_fill_timing.txt``).

Result
------

Sign-off: SIGNOFF OPEN on size and TM2.c, both on ``signoff/pending`` rows. Own checks: the clock report
and the fill timing fail; the others pass. Not run on R12: the release run, ``make drc-extra``.

Pictures and excerpts: ``images/R12_8_final.png`` and ``_small``, ``excerpts/R12_*.txt`` (by
``runs/make_excerpts.py``).
