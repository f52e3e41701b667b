P1: first placement of the full design
======================================

Synthesis, floorplan, scan and placement of commit f6d417a, with the rotation engine as it stood in the
working tree when synthesis started (it was reworked after this run). Stages: ORFS synthesis with
``ABC_AREA`` = 1, then ``flow/floorplan.tcl``, ``flow/scan.tcl`` and ``flow/place.tcl`` at 4 threads, with
repair_design but no setup repair.

Results
-------

- Die 4173.12 x 1043.28 um (4:1), 53.12% at the floorplan, 55.37% placed; 114,440 cells, 1,868,828 um2 of
  standard cells, 478,247 um2 of macros. Global-route estimate: no overflow, Metal2 at 57% (excerpt
  ``P1_4_place_route.txt``).
- The floorplan and scan check passed 14 of 14 items: 8 chains of 1,953 to 1,954 flops.
- ``func`` at slow_1p08V_125C: WNS -11.61 ns, TNS -14,031 ns, 6,774 failing endpoints
  (``P1_failing_by_unit.txt``).

From the report (``P1_worst_clk_core_path.txt``)::

    Startpoint: lanes[0].u_lane.u_rot.issue3_b_tag[10]$_DFF_P_
    Endpoint: lanes[0].u_lane.u_rot.cordic_a.y_input[17]$_DFF_P_
    ...
      7    0.092    0.584    0.712    9.871 ^ fanout11009/X (sg13g2_buf_1)
    ...
                                      -11.614   slack (VIOLATED)

Diagnosis
---------

- The paths are chains of ``sg13g2_buf_1`` fan-out buffers with 0.5 to 2 ns of slew, between cells of the
  smallest size: the stage repaired slew and fan-out but sized no gate.
- The synchronised core reset reached about 15,000 reset pins through a chain of ``buf_1`` cells: recovery
  missed by 1.3 to 1.8 ns in every unit.
- The worst logic is the rotation engine's issue path into the CORDIC input registers (a context and
  operand select behind the tag decode, about 18 ns).

Fix
---

- Rotation engine: the issue and operand select were pipelined in the RTL, and a job hand-over hazard that
  the lane and the bench found was fixed (commit e58fe5a).
- Placement stage: balanced buffer trees of ``sg13g2_buf_4`` to ``buf_16`` for the reset and scan-enable
  nets ahead of repair_design, then setup repair by sizing and buffering (run P2).

Not checked in this run: hold repair, the clock tree and everything after placement.
