Runs
====

Each row is one run of the flow or of sign-off. Up to P3, timing is ``func`` at slow_1p08V_125C with
placement parasitics and an ideal clock, from the flow's own report; hold is the worst hold slack in the
same report. Excerpts of the reports are in ``excerpts/``, pictures in ``images/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area
   * - S1
     - e58fe5a
     - trial synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 74,456 cells, 1.44 mm2
   * - P1
     - f6d417a, rot of then
     - 4_place
     - -11.61
     - -14,031
     - -0.28
     - 0
     - n/a
     - 1.869 mm2 cells, 55.4%
   * - B1
     - e58fe5a
     - bench (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 10 runs pass
   * - C1
     - e58fe5a
     - coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 99.3%, branches 98.3%, mutants 24/30, 12/20
   * - P2
     - e58fe5a, flow 54c2763
     - 4_place
     - -4.56
     - -4,772
     - -0.40
     - 0
     - n/a
     - 1.914 mm2 cells, 56.0%
   * - P3
     - f6138e0
     - 4_place
     - -0.13
     - -0.69
     - -0.26
     - 0
     - n/a
     - 2.197 mm2 cells, 59.2%

   * - R1
     - f6138e0, flow db0dda5 to 35c952a
     - routed, GDS; partial sign-off
     - -0.80
     - n/a
     - -0.28
     - 0
     - 0 router
     - 2.50 mm2 cells after the tree
   * - R2
     - f6138e0, flow 49b7108 to 0d5fa69
     - routed, ECO round 1, GDS, whole sign-off
     - -0.706
     - -17.7
     - +0.029
     - 0
     - 0 (590 rules)
     - 2.528 mm2 cells, 66.5%
   * - R4
     - f6138e0, flow ba6f0a3 to 664620a
     - global route (stopped in rebuffer-chain removal)
     - -0.623
     - -20.3
     - n/a
     - 0
     - n/a
     - 140,599 cells at placement
   * - R5
     - f6138e0, flow f22448f to 1100114
     - routed, ECO, final (no sign-off run)
     - -0.14
     - -1.94
     - +0.05
     - 0
     - 0 router
     - 134,963 cells at placement
   * - T1
     - as R5, placement density 0.70
     - global route (stopped before detailed routing)
     - -0.83
     - -39.7
     - +0.01
     - 0
     - n/a
     - 133,762 cells at placement
   * - R6
     - 4ced901, ECO ba1c5fe
     - clean-clone ``make signoff``, GDS, whole sign-off (``--record``)
     - -0.63
     - -8.26
     - -0.08
     - 0
     - see signoff.csv
     - 157,501 cells after global route, 67.7%
   * - R7
     - RTL a50913f, flow to b584d30, sign-off ea6eb63
     - clean-clone ``make final views``, GDS, whole sign-off (``--record``)
     - +0.026
     - 0
     - +0.050
     - 0
     - see signoff.csv
     - 160,062 cells after global route, 68.51%
   * - R8
     - R7's clone at c6e1429
     - second ECO round again, final, whole sign-off (``--record``), then ``--release``
     - +0.026
     - 0
     - +0.050
     - 0
     - see signoff.csv
     - R7's layout to the first ECO round
   * - R9
     - d041252, clean clone
     - ``make signoff SIGNOFF_ARGS=--record``; sign-off killed by the out-of-memory killer after 729 s
     - +0.03 (flow)
     - 0
     - +0.04 (flow)
     - 0
     - not run
     - R8's layout, stage for stage
   * - T2
     - R8's first ECO round, flow 23b75d5
     - second ECO round with clk_cfg leaf repeaters, final, views; sign-off timing groups (11 of 11)
     - +0.026
     - 0
     - +0.050
     - 0
     - not run
     - 25 repeaters more than R8
   * - R10
     - 23b75d5, clean clone (views b7bf87e)
     - ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +0.026
     - 0
     - +0.050
     - 0
     - see signoff.csv
     - 68.62% of the core
   * - F1
     - R10's final database, flow 23b75d5
     - fill variants (``density_fill``), each extracted with the fill as grounded metal, ``func`` timed at
       slow and fast (``F1.rst``)
     - +0.01 (v7, with fill)
     - 0
     - +0.05 (with fill)
     - 0
     - not run
     - v7: fill of 23.2% of the die on Metal2
   * - D2
     - R10's layout with the fill stage of 3174041
     - ``make fill fill-timing`` and a whole sign-off run (``-D flow_build``): SIGNOFF OPEN, 31 checks pass,
       drc open on TM2.c alone (``tool:`` row); density met on Metal1 to TopMetal1
     - +0.026 (+0.008 with fill)
     - 0
     - +0.050 (+0.048 with fill)
     - 0
     - TM2.c (TopMetal2, the top's)
     - R10's layout, 734,423 fill shapes
   * - R11
     - c5a396e, fresh clone
     - ``make signoff SIGNOFF_ARGS=--record`` with the fill stage: SIGNOFF OPEN, 29 checks pass, drc open on
       TM2.c alone; every own check passes; then ``--release`` on its build (``R11.rst``)
     - +0.026 (+0.008 with fill)
     - 0
     - +0.050 (+0.048 with fill)
     - 0
     - TM2.c (TopMetal2, the top's)
     - R10's layout, 734,423 fill shapes
   * - R12
     - 5f61505, fresh clone; resumed at 2719c8a; sign-off at b0c406f
     - RTL mend 61dcc53 laid out, third ECO round; ``signoff run --record`` alone: SIGNOFF OPEN, 28 checks
       pass, size and TM2.c open on pending rows; own checks: clock report (clk_cfg slew) and fill timing
       fail (``R12.rst``)
     - +0.003 (-0.015 with fill)
     - 0
     - +0.051 (+0.046 with fill)
     - 0
     - TM2.c (TopMetal2, the top's)
     - 68.57% after routing, 751,489 fill shapes
   * - R13
     - R12's clone; fourth ECO round at a2ceffc; views 3f0b1f0; sign-off at fa8163e
     - R12's layout with a fourth ECO round (clock port repeaters, setup margin 0.06 ns); ``signoff run
       --record`` alone: SIGNOFF OPEN, 28 checks pass, size and TM2.c open on pending rows; every own check
       passes (``R13.rst``)
     - +0.033 (+0.020 with fill)
     - 0
     - +0.051 (+0.046 with fill)
     - 0
     - TM2.c (TopMetal2, the top's)
     - 68.57% after routing, 751,535 fill shapes
   * - D3
     - R11's build, clone at 3952b15
     - ``make drc-extra``: sign-off's drc with the extra rules, alone; sets 1, 2, 3 and 5 clean, sets 0 and 4
       not ended after 72 min (``D3.rst``)
     - n/a
     - n/a
     - n/a
     - n/a
     - TM2.c (density)
     - R11's layout
   * - D4
     - R11's build, clone at e21bc83
     - ``make drc-extra`` to its end, alone: every extra set clean, 4 h 07 min; set 0 14,400 s, set 4
       11,303 s, 8.62 GB peak (``D4.rst``)
     - n/a
     - n/a
     - n/a
     - n/a
     - TM2.c (density)
     - R11's layout

Timing of R4, R5 and T1 is the flow's own (global-route estimates for R4 and T1, the final stage's
extraction for R5); R6's to R8's, T2's, R10's, D2's, R11's, R12's and R13's are sign-off's (``signoff.csv`` holds R13's); R9's is the
final stage's own.

Timing of R1 and R2 is sign-off's on extracted parasitics (worst over modes and corners; setup at
slow_1p08V_125C, hold at fast_1p32V_m40C); R1's sign-off ran out of memory before drc and lvs.

Records of the runs that decided something are ``P1.rst``, ``P2.rst``, ``P3.rst``, ``R1.rst``,
``R2.rst``, ``R3.rst`` (a failed second ECO round), ``R4.rst``, ``R5.rst`` (with trial T1), ``R6.rst``, ``R7.rst``, ``R8.rst``, ``R9.rst``, ``R10.rst`` (with trial T2), ``F1.rst`` (fill settings), ``R11.rst`` (release 1.2), ``R12.rst`` (the RTL mend), ``R13.rst`` (the fourth ECO round), ``D3.rst`` and ``D4.rst`` (the extra rules on the filled GDS, D4 to its end); D2's excerpts are ``excerpts/D2_*.txt`` and ``images/D2_fill_detail.png``. The main figures of R13's whole sign-off run are in ``signoff.csv`` (written by
``signoff run ... --record``).
