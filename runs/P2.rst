P2: placement with reset trees and setup repair
===============================================

RTL of commit e58fe5a, flow of commit 54c2763 (``place.tcl`` with six repair passes, the default of
``FLOW_REPAIR_PASSES`` since). Stages: ORFS synthesis, then floorplan, scan and place at 4 threads.
Placement took 18 minutes, of which setup repair about 12.

Results
-------

- Die 4188.48 x 1047.06 um (4:1), 53.1% at the floorplan, 56.03% placed; 114,988 cells, 1,914,237 um2
  of standard cells. Global-route estimate: no overflow, 28% of the routing resource used.
- Floorplan and scan check: 14 of 14 items pass; 8 chains of 1,950 to 1,957 flops.
- ``func`` at slow_1p08V_125C, placement parasitics, ideal clock: WNS -4.56 ns, TNS -4,772 ns,
  3,039 failing endpoints. Worst hold -0.40 ns (chip-buffer inputs; no hold repair yet).
- ``shift``: setup met (WNS 0.00, worst slack 2.17 ns); worst hold -0.40 ns.
- Reset recovery: met (the synchronised core reset to ``cmac`` has 2.18 ns to spare).

Setup repair (``P2_repair_timing.txt``)::

       0* |  ... |  -12.136 |    -5267.8 |   -13481.5 |   3925 | lanes\[1\].u_lane.u_rot.g_context...
    final |  ... |   -3.766 |    -2458.3 |    -4475.4 |   2969 | lanes\[0\].u_lane.u_cmac.acc_re...

Failing endpoints by unit (``P2_4_place_units.txt``)::

    lanes[0].u_lane.u_rot            lanes[0].u_lane.u_rot                -4.562      1253
    lanes[0].u_lane.u_cmac           lanes[0].u_lane.u_cmac               -3.711       218
    lanes[1].u_lane.u_rot            lanes[1].u_lane.u_rot                -3.665      1170
    u_cfg_if                         u_cfg_if                             -3.626        35
    lanes[1].u_lane.u_cmac           lanes[1].u_lane.u_cmac               -3.104       160
    port                             u_sym_out                            -2.456        33

Diagnosis
---------

- The balanced reset trees closed recovery in every unit (P1: -1.3 to -1.8 ns).
- The rotation engine holds 80% of the failing endpoints: the worst path runs from a context's row
  register to ``job_ready`` through 90 cells of context-state decode (``P2_worst_clk_core_path.txt``); the
  CORDIC stage registers follow, with two chained 20-bit add/subtracts that ABC maps to near-ripple adders.
- ``cmac``: the accumulator after the multiplier; ``cfg_if``: the read-data select of the register file;
  ``sym_out``: ``sym_ready`` into the FIFO pointers.

Fix (not yet run)
-----------------

- Rotation engine: parallel-prefix adders by construction in the CORDIC stages and a registered
  ``job_ready`` decode.
- ``cmac``, ``cfg_if``, ``sym_out``: one more register stage where the interface allows it.

Not checked in this run: hold repair, clock tree, routing; the target of the trial netlist (WNS at least
-0.36 ns at placement) is missed by 4.2 ns.
