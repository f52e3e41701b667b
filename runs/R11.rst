R11: make signoff from a fresh clone at c5a396e, with the metal fill
====================================================================

Aim: release 1.2. The whole flow with the fill stage, the views with the shift-mode models, the whole
sign-off run with the density rules on the filled GDS, and every own check, from committed files in one
command.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at c5a396e with an empty build folder (a link to a
new folder under /var/cache), no commit taken in between; nothing else heavy on the machine. 12,772 s
(213 min) to the end of the own checks, exit 0. OpenROAD at 4 threads, the router at 8.

- Stage times: synthesis 134 s, floorplan 7 s, scan 69 s, placement 484 s, tree 199 + 74 s, global route
  707 s, detailed route 2,342 s, ECO rounds 1,613 and 1,758 s (each after a 140 and 134 s extraction),
  final 347 s, fill 596 s, views 573 s in seven sessions.
- Every stage repeats R10: the placement, tree, global-route and final timing reports equal R10's line for
  line, and so do the fill report and the five committed views (``views/``, byte for byte).

Fill
----

``excerpts/R11_fill.txt``, ``excerpts/R11_density.txt``, ``images/R11_fill_detail.png`` (Metal2 blue and
Metal3 red, fill hatched, 80 x 50 um at 2,000 to 2,080 um by 500 to 550 um).

- 734,423 shapes: Metal1 88,358, Metal2 170,296, Metal3 128,994, Metal4 180,003, Metal5 149,823, TopMetal1
  16,949. Kept clear: 4,215 clock nets, 859 signal nets under 0.15 ns and 5,786 under 0.45 ns.
- Density of the filled GDS (the kit's deck, in sign-off's drc): Metal1 46.51%, Metal2 36.46%, Metal3
  36.99%, Metal4 49.63%, Metal5 52.70%, TopMetal1 35.99%; Activ 35.71%, GatPoly 18.21%; TopMetal2 0.00%.
  Every window rule of Metal1 to Metal5 is met.

Sign-off
--------

SIGNOFF OPEN, 29 checks passed; open: drc; not applicable: lock (no lock folder beside the clone), frozen,
levels, record (the figures written to ``signoff.csv``, equal to R10's). ``excerpts/R11_signoff_summary.txt``.

- drc: 3 of 4 items pass; TM2.c (global TopMetal2 density 0.00% against 25%) is open on its ``tool:`` row
  in ``signoff/pending``: TopMetal2 is the top level's. Extra rules not run (over 10,000 cells).
- lvs 11 of 11, routing 6 of 6 with the fill in the database; slack 39 of 39: setup +0.026 ns, hold
  +0.050 ns; power 158.3 mW; IR drop within its limit (VSS 0.122%, VDD 0.105%).

Own checks
----------

- Scan flush of the final netlist: 8 of 8 chains. TopMetal2 of the filled GDS: 0 shapes, 0 violations.
  Four-state: pass. Clock report: both clocks met at slow (``excerpts/R11_clock_summary.txt``). Clone
  report: 42 registers, 117 copies, none over 40 loads (``excerpts/R11_clone_report.txt``).
- Fill timing (``excerpts/R11_fill_timing.txt``), the fill extracted as grounded metal: setup at slow
  +0.026 to +0.008 ns (func) and +2.357 to +2.175 ns (shift); hold at fast +0.050 to +0.048 ns in both
  modes; clk_core insertion 3.752 to 3.813 ns, skew 0.967 to 0.995 ns, slew 0.277 to 0.283 ns; clk_cfg
  2.178 to 2.210 ns, 0.713 to 0.722 ns, 0.170 to 0.175 ns: pass.
- Proofs: all six pass, and each broken copy fails.

Result
------

Every own check passes; sign-off is open on TM2.c alone.

Release run: ``signoff run signoff/stc.toml --release`` on this build at c5a396e, 1,910 s, peak 21.9 GB
(the sign-off process): SIGNOFF FAIL, 30 checks passed; failed: drc, on TM2.c alone. A release lets no
pending row stand, its ``tool:`` reason notwithstanding (``excerpts/R11_release_summary.txt``). Tag v1.2
marks c5a396e as release 1.2, not signed off: TopMetal2 is the top level's by the requirements, and the
macro cannot meet the kit's global TopMetal2 minimum without drawing on it.
