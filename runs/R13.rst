R13: R12's layout with a fourth ECO round (clock port repeaters, setup margin for the fill)
===========================================================================================

Aim: mend the two own checks that R12's layout missed, both met on R11's: the clock report (``clk_cfg``
tree slew 0.433 ns at slow against the specification's 0.3 ns) and the fill timing (setup at slow -0.015 ns
with the fill extracted as grounded metal). RTL, synthesis and the stages up to the third ECO round are
R12's.

Causes, read from R12's database
--------------------------------

- ``clk_cfg``'s port net had two loads, the tree builder's root buffer ``clkbuf_0_clk_cfg`` 1,091 um
  (Manhattan, instance centres) from the port and its delay buffer ``delaybuf_0_clk_cfg`` 335 um from it,
  with no repeater; the SDC drives the port through ``sg13g2_buf_4`` (0.241 pF on the net at placement
  estimates). ``clk_core``'s port drove one ``sg13g2_buf_16`` 129 um away.
- The failing endpoint with the fill was ``u_chip_buf.memory_write`` from ``chip_strobe`` (bare +0.004 ns,
  fill -0.015 ns); the next were lane 0's CORDIC stage 7 ``y_q[19]`` and ``y_q[16]`` (+0.020 and
  +0.028 ns bare). The third ECO round had repaired to a margin of zero.
- The ECO rounds read the SDC before the extracted SPEF, so the port budgets, which count from the
  registers' mean clock arrival, were resolved on placement estimates: on R12's third-round extraction a
  session so reads ``chip_strobe``'s path at +0.016 ns; with the SDC read again after the SPEF, +0.003 ns,
  as sign-off.

Run
---

- R12's clone (``/var/cache/stc-r12``, build folder under ``/var/cache``), brought to 407a2b2: the fourth
  round ``eco4`` (``flow/eco4.tcl``, ``flow/clock_ports.tcl``); make reran only the new round and the
  stages after it (stamps of the earlier stages unchanged). OpenROAD at 4 threads, the router at 8.
- First attempt at 407a2b2 stopped by hand in its detailed route: its repair read the port budgets on
  placement estimates (above). Commit a2ceffc reads the SDC again after the SPEF; ``make eco4`` again.
- Extraction of ``7_eco3.odb`` 211 s. Round 1,057 s: worst setup 0.00 ns, hold +0.05 ns on the
  extraction; two ``sg13g2_buf_16`` on ``clk_cfg``'s port net (``clkport_clk_cfg_75744`` at 4289.4,
  526.7 um driving both loads, ``clkport_clk_cfg_r1_75745`` at 3689.4, 526.7 um driving the root buffer);
  setup repair to a margin of 0.06 ns on 6 endpoints: 1 cell resized, 1 pin swap, 0.061 ns in its own view;
  no hold miss; 8 nets changed, 6 wires removed, detailed route 822 s, 0 antenna violations.
- Final 440 s: setup +0.03 ns, hold +0.05 ns (flow constraints, worst of both corners). Fill 731 s, views,
  ``make views-commit`` (3f0b1f0).
- Commit 7e7ed25 rewords the comments of ``flow/eco4.tcl`` and ``flow/clock_ports.tcl`` (no code line
  changed). The round's stamp hashes its scripts, so make runs ``eco4`` again on R13's build after it.

Own checks
----------

- Clock report (``make clock-report``): pass. At slow, ``clk_cfg`` 1.219 to 1.590 ns, skew 0.372 ns,
  worst tree slew 0.176 ns (R12: 0.433 ns); ``clk_core`` 2.799 to 3.596 ns, skew 0.798 ns, slew 0.284 ns
  (``excerpts/R13_clock_summary.txt``).
- Fill timing (``make fill-timing -j 4``): pass. Setup at slow +0.033 ns bare, +0.020 ns with the fill
  (func); hold at fast +0.051 ns bare, +0.046 ns with it; ``clk_cfg`` slew 0.176 ns bare, 0.183 ns with
  the fill (``excerpts/R13_fill_timing.txt``).
- Clone report: 43 registers, 116 copies; none over 40 loads at placement or on the final layout; worst
  slack at Q +0.003 ns at placement, +0.033 ns final (``excerpts/R13_clone_report.txt``).
- Scan flush of the final netlist: 8 of 8 chains. TopMetal2: 0 shapes, 0 violations. Four-state: pass.
- Proofs (``make proofs``, beside the sign-off run): all six pass, each broken copy fails.

Sign-off
--------

- ``signoff run signoff/stc.toml --record --out build/signoff/stc13`` in the clone at fa8163e (views of this
  layout committed; the clock-report and fill-timing rows taken off ``signoff/pending``), signoff 1.6d,
  10:27 to 11:14, 47 min 15 s wall, 20.4 GB peak, beside ``make proofs`` only: SIGNOFF OPEN, 28 checks
  passed; open: size (115,795 cells, buffers and ties aside, against 48,000; its ``signoff/pending`` row)
  and drc (TM2.c, TopMetal2 0.00% against 25% global; its ``tool:`` row, tried again with this version);
  not applicable: lock (no lock folder beside the clone), frozen, levels, record (17 figures written to
  ``signoff.csv``) (``excerpts/R13_signoff_summary.txt``).
- Setup +0.033 ns at slow (lane 0's ``cordic_b.g_stage[6].field_q[14]`` to ``g_stage[7].y_q[19]``,
  ``excerpts/R13_worst_setup_path.txt``), hold +0.051 ns at fast; rebuilt 5 of 5; lvs 11 of 11; routing
  6 of 6 (7.54 m of wire); IR drop VSS 0.104%, VDD 0.124%; power 157.5 mW; port registers 0.231 ns
  (clk_core) and 0.243 ns (clk_cfg, R12 0.298 ns) from the mean at slow; clock-pin slew at typical 129 ps;
  gatesim 24 of 24; bench 16 of 16 (61 s of runs, over sign-off's 40 s); mutants 28 of 30 and 17 of 20.

After the sign-off run
----------------------

- Strict antenna check (``make antenna-strict``, 4 threads, after the sign-off run, beside CI): PASS,
  0 markers on 31 rules, deck 3,332 s, 55 min 40 s wall, 7.1 GB (``excerpts/R13_antenna_strict.txt``).
- CI (``.ci/run`` from a fresh clone at 0893dc5, empty HOME, beside the strict antenna check): passed in
  1,418 s.

Result
------

Sign-off: SIGNOFF OPEN on size and TM2.c, both on ``signoff/pending`` rows. Own checks: all pass (clock
report, fill timing, clone report, scan flush, TopMetal2, four-state, proofs, strict antenna). Not run on
R13: the release run (it lets no pending row stand), ``make drc-extra``, a whole ``make signoff`` from a
fresh clone.

Pictures and excerpts: ``images/R13_8_final.png`` and ``_small``, ``excerpts/R13_*.txt`` (by
``runs/make_excerpts.py``; the strict antenna excerpt from its log).
