R5: register-port region and wire cuts; trial T1 at 70% placement density
=========================================================================

Aim: R4's fixes plus the two that its worst paths asked for. Flow at commit f22448f with the region of
b7cc728's successor (square region, commit after f22448f) and the global-route stage without rebuffer-chain
removal; RTL of the freeze (f6138e0); build folder ``build/flow5``. Trial T1 (``build/flow6``) is the same
flow at ``FLOW_PLACE_DENSITY`` = 0.70.

Fixes over R4
-------------

- Wires cut every 400 um in repair (``repair_design -max_wire_length``): the delay calculation on estimates
  does not degrade slew along a wire, so the 0.6 ns slew target alone left a 3.2 mm net at 1.6 ns.
- The register port's 80 clk_core cells (5,015 um2) in a 102 um square region on the register file's
  median register (824.7, 260.7 um). A first region over the register file's whole x span (491 to 1153 um,
  full core height) stopped the detailed placer: it keeps every other cell out of a region, and 53 SRAM
  pin buffers had nowhere to go (DPL-0036).
- SRAM pin check at 50 um of net (was 30): legalisation moved 5 buffers 30 to 39 um along the crowded pin
  edges, at pin slews of 0.056 to 0.072 ns.

Results
-------

Slow corner, func:

.. list-table::
   :header-rows: 1

   * - Stage
     - R4 WNS / TNS ns
     - R5 WNS / TNS ns
     - T1 WNS / TNS ns
   * - Placement, after repair
     - -0.857 / -9.8
     - -0.093 / -0.3
     - -0.081 / -0.1
   * - Tree, after repair
     - -1.125 / -6.5
     - -0.032 / -0.1
     - -0.041 / -0.1
   * - Global route, before repair
     - -0.79 / -116.5
     - -0.80 / -325.7
     - -0.87 / -376.9
   * - Global route, after repair
     - -0.623 / -20.3
     - -0.36 / -30.9
     - -0.83 / -39.7

- Standard cells after placement: R4 140,599, R5 134,963, T1 133,762.
- Hold after the global-route stage: R5 +0.05 ns, T1 +0.01 ns.
- The register-port read path left the worst list: 0 of R5's failing endpoints after global routing.
- Setup repair on the global routes ran its 2,000 iterations at -0.369 ns on
  ``lanes[0].u_lane.u_rot.cordic_b.g_stage[7].y_q[15]`` without moving it.

Failing endpoints after R5's global-route stage, by register group (global-route estimates), with the worst
setup slack at the group's outputs:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst D slack ns
     - Worst Q slack ns
   * - ``cordic_b.g_stage[*].y_q``
     - 68
     - -0.358
     - -0.104
   * - ``cordic_b.g_stage[*].x_q``
     - 75
     - -0.310
     - 0.371
   * - ``cordic_b.g_stage[*].field_q``
     - 17
     - -0.246
     - -0.080
   * - ``cordic_a.g_stage[*].y_q``
     - 57
     - -0.227
     - 0.045
   * - ``cordic_a.g_stage[*].field_q``
     - 18
     - -0.186
     - -0.024
   * - ``cordic_a.g_stage[*].x_q``
     - 70
     - -0.167
     - 0.552
   * - operand registers of the engines
     - 24
     - -0.244
     - 2.08 and more
   * - all others
     - 54
     - -0.136
     -

Diagnosis
---------

- 305 of the 383 failing endpoints are CORDIC stage registers, and the stages' outputs fail too, so no
  clock skew can move the slack from one stage to the next.
- Each stage runs two iterations. The second's direction is the sign of the first's result, the last bit
  to settle, and it fans out to 57 adder inputs (20 x, 20 y, 16 angle, one carry) through a buffer tree
  ahead of the second adders. This is the requirements' named risk of the CORDIC direction bits.
- A denser placement (T1) did not help: its global-route stage ended at -0.83 ns.

Fix that followed: the second iteration of each stage computes both directions' sums and selects them when
the direction settles (RTL change after freeze, commit 4ced901, run R6). A formal proof (``tests/cordic_select``,
ABC ``iprove``) shows the new iteration equal to the old at every shift. Synthesis then gives 124,411
standard cells at the floorplan (+12,442) and 2,007,231 um2 (+4.8%), 54.95% of the frozen core.

R5 was routed on and taken through the ECO and final stages as a check of those stages; T1 was stopped at the
start of detailed routing.
