P3: timing-driven placement on the prefix-adder CORDIC
======================================================

RTL and flow of commit f6138e0 (the run was made from the working tree that this commit holds). Stages:
ORFS synthesis, then floorplan, scan and place at 4 threads. Synthesis 160 s, floorplan 11 s, scan 90 s,
place 381 s (trees 8 s, timing-driven global placement 213 s, repair_design 36 s, repair_timing 83 s).

Changes since P2
----------------

- Rotation engine: the x, y and z add/subtracts of each CORDIC iteration are Sklansky adders whose prefix
  levels are kept as modules, so that ABC cannot fold them into ripple chains; CORDIC operands are selected
  one clock earlier into operand registers; read addresses are formed beside the arbitration. The loop is
  still 15 clocks, and every test stays bit-exact.
- Placement stage: the reset and scan-enable trees are held (dont_touch) through timing-driven global
  placement, which would otherwise replace them with ``buf_1`` chains; one repair_timing run; repair's
  chained ``rebuffer`` cells removed before legalisation (0.2 ns of WNS on the previous database).

Results
-------

- Die 4309.44 x 1077.30 um (4:1), 52.9% at the floorplan, 59.15% placed; 140,767 cells, 2,197,344 um2 of
  standard cells. Global-route estimate: no overflow, 27.6% of the routing resource used.
- ``func`` at slow_1p08V_125C, placement parasitics, ideal clock: WNS -0.13 ns, TNS -0.69 ns,
  10 failing endpoints. Worst hold -0.26 ns at the chip-buffer inputs (no hold repair yet).
- ``shift``: setup met (worst slack 2.37 ns).
- Recovery: core reset +2.25 ns, clk_cfg reset +17.65 ns.
- No slew, capacitance or fan-out violator.

Failing endpoints by unit (``P3_4_place_func_units.txt``)::

    lanes[0].u_lane.u_rot            lanes[0].u_lane.u_rot                    -0.133         8
    lanes[1].u_lane.u_rot            lanes[1].u_lane.u_rot                    -0.060         1
    u_cfg_if                         u_cfg_if                                 -0.044         1

Diagnosis
---------

- The worst path (``P3_worst_clk_core_path.txt``) runs from a CORDIC stage's mode register through the
  second y adder of stage 7; its largest delay is one ``o21ai_1`` of a prefix grey cell driving 50 fF at
  0.77 ns of slew. The kit has no larger o21ai, so the fix is a buffered mode fan-out or a smaller load.
- The trial-netlist target (WNS at least -0.36 ns at placement) is met.
- Cost: the ORFS netlist grows from about 92,300 to 101,500 logic cells, over sign-off's size bar of
  96,000 (1.5 times the limits' 64,000); the size check has not been run.

Not checked in this run: hold repair, clock tree, routing.
