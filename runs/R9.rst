R9: make signoff from a clean clone at d041252
==============================================

Aim: the whole flow and sign-off from committed files in one command, on R8's flow (commit d041252: R8's
flow and RTL, ``make signoff`` running every own check).

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at d041252 with an empty build folder, 157 min to the
end of the own checks. OpenROAD at 4 threads, the router at 8.

- Stage times: synthesis 125 s, placement 553 s, tree 197 + 73 s, global route 782 s, detailed route
  2,265 s, ECO rounds 1,552 and 1,544 s (each after a 126 s extraction), final 302 s.
- Every stage repeats R7 and R8: the placement and global-route summaries equal R10's line for line; the
  first ECO round's log equals R7's (start -0.27 ns setup, -0.03 ns hold; 1,764 nets changed, 1,537 wires
  removed); the final stage's timing report (setup +0.03 ns, hold +0.04 ns, TNS 0) and summary equal R8's
  line for line. The databases differ from R8's byte for byte.

Sign-off
--------

Not completed. The out-of-memory killer stopped ``signoff run`` after 729 s, while R10's first ECO round ran
beside it on the same 48 GiB machine. 20 checks had passed by then: rebuilt, design, placement, size,
structure, bench, antenna, coverage, grid, crossings, macros, parasitics, gatesim (22 of 22), electrical
(19 of 19), slack (39 of 39), corners, mutants, equiv and power (158.2 mW); lock and frozen not applicable.
clocks, sdc, constrained, exceptions, routing, rtl, ir, lvs, drc, goals, faults and record did not finish.

Own checks (make signoff runs each after the sign-off run)
----------------------------------------------------------

- Scan flush: fails on chain 4, as on R7's netlist: the tracer at d041252 refuses a copy that feeds another
  copy's SCD. The tracer's copy rule (d64abd2) passes all 8 chains on R8's final netlist.
- TopMetal2: 0 shapes, 0 violations. Four-state: pass.
- Clock report: clk_cfg's worst tree pin 0.312 ns at slow against 0.3 ns (R8's figure); clk_core met.
- Clone report: 42 registers, 117 copies, none over 40 loads at placement or on the final layout; R8's.

Result
------

R9 shows that the committed flow at d041252 rebuilds R8's layout and figures from an empty build folder.
Its sign-off is not a result. R10 runs the same command at the later flow.
