R4: closure run, SRAM pin buffers, corrected estimates, repair on the global routes
===================================================================================

Aim: take R2 (sign-off FAIL on setup at slow, -0.706 ns, and chip-buffer SRAM pin slew and capacitance) to
sign-off by fixing each class at its cause ahead of detailed routing. Flow at commit ba6f0a3, build folder
``build/flow4``, synthesis of R2 (RTL freeze f6138e0, same inputs).

Diagnosis from R2
-----------------

- Clock tree. R2's register clock arrivals at the slow corner ran from 3.92 to 4.88 ns on placement
  estimates: 20 to 21 levels of ``sg13g2_buf_16`` at 100 um spacing, each driving about 30 fF in 0.11 ns,
  and 8 delay buffers (0.9 ns) at the register tree's root to match the clock-gate tree. The worst sign-off
  path's 0.42 ns between launch and capture clock is mostly OCV (5% of 4.2 ns on each side), of which CRPR
  gave back 0.356 ns: the net cost of the tree on that path is about 0.06 ns.
- Estimates. On R2's routed database (``flow/correlation.tcl``, runs/excerpts/R2_correlation.txt) the
  placement estimate's wire capacitance is within 4% of the extraction on signal nets and 13% low on clock
  nets. The estimate's WNS is -0.334 ns against -0.869 ns extracted: the difference sits on weak cells
  driving detoured long nets (``_263625_``, a ``nand3_1``, 80 fF at 1.11 ns slew extracted against 54 fF
  and 0.76 ns estimated). The global-route estimate on the same design read -0.84 ns (TNS -230 ns against
  -2.7 ns on placement estimates), close to the extraction.
- Hold buffers on setup paths. R2's worst global-route path (-0.84 ns, ``u_despread.same_sign`` to
  ``antenna_sum[1].total_im[15]``) carries a ``dlygate4sd3_1`` of 0.835 ns from hold repair after the tree.
- SRAM pins. On R2's placement, 535 of 739 SRAM signal pins were on nets over 30 um (up to 668 um), which
  left the chip buffer's ``A_DIN`` slew and ``A_DOUT`` capacitance over the macro's limits after routing.

Fixes in the flow
-----------------

- Every SRAM signal pin gets a ``sg13g2_buf_4`` just outside the macro's halo on its pin edge (419 input and
  320 output buffers), with the short net dont_touch (``flow/sram_pins.tcl``). A check at placement fails
  the stage on any pin over 30 um of net, an output with more than one load, or a slew over 0.595 ns
  (``write_sram_pin_report``). On R2's placement it reports 535 failing pins; with the buffers, 0.
- Repair targets in every stage: maximum transition 0.6 ns (was 1.0), ``sg13g2_buf_1`` kept out of repair.
- Placement estimates per corner with the measured capacitance ratios (signal 1.041, clock 1.128 at slow;
  times 0.88/1.12 at fast). Resistance unscaled: scaling it by 1.498 matched the WNS (-0.822 ns) but on
  other paths, with long nets' Elmore delay 3.6 times too pessimistic.
- Repair on the global routes before detailed routing: electrical, setup, rebuffer chains out, setup by
  sizing, hold; each followed by legalisation and an incremental global route.
- Clock tree: repeaters every 250 um (was 100), clusters within 100 um (was 60), ``sg13g2_buf_4`` and up.
- Clone stage over every lane register and the scheduler (was the rotation engines and MACs).

Clock-tree trials on R2's placement
-----------------------------------

Slow corner, placement estimates, register and SRAM clock arrival in ns (min to max of the latency report,
early derate on the minimum):

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Arrival
     - Skew
   * - v0
     - R2: 100 um repeaters, clusters within 60 um
     - 3.92 to 4.88
     - 0.96
   * - v1
     - 400 um repeaters
     - 3.14 to 4.10
     - 0.96
   * - v2
     - v1, gates moved to their registers' centroid first
     - 2.88 to 4.20
     - 1.32
   * - v3
     - v1 with ``-balance_levels``
     - 3.14 to 4.10 (same tree)
     - 0.96
   * - v5
     - 250 um repeaters, clusters within 100 um, ``buf_4`` and up (taken)
     - 3.18 to 4.10
     - 0.92
   * - v6
     - v5 and a trunk of five ``buf_16`` every 257 um from the pin to between the two roots
     - 3.28 to 4.47
     - 1.19

v6's last trunk stage drove both roots' wires, 0.39 pF, and the next stage took 0.65 ns: the trunk was left
out.

Results
-------

Slow corner, func. Placement and tree on placement estimates (corrected RC), global route on its own
estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - R2 WNS ns
     - R4 WNS ns
     - R4 TNS ns
     - Worst endpoint in R4
   * - Placement, after repair
     - -0.11
     - -0.857
     - -9.8
     - ``u_cfg_if.read_data_core[2]``
   * - Tree, after setup repair
     - -0.26
     - -0.758
     - -8.8
     - same
   * - Tree, after rebuffer-chain removal and sizing
     - n/a
     - -1.125
     - -6.5
     - same
   * - Global route, before repair
     - -0.84
     - -0.79
     - -116.5
     - same
   * - Global route, after electrical and setup repair
     - n/a
     - -0.623
     - -20.3 (121 endpoints)
     - ``lanes[0].u_lane.u_rot.cordic_b.g_stage[7].y_q[15]``

- SRAM pins at placement: 739 checked, 0 failing (``reports/4_place_sram_pins.txt``).
- Repair on the global routes: ``repair_design`` found 1,902 wires over 400 um and 119 slew violations and
  inserted 2,591 buffers (574 s); setup repair took 355 s.
- The stage then stopped in the rebuffer-chain removal::

      Signal 11 received
       2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
       5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

  ``remove_buffers`` on a globally routed database crashes in the router's net callback. The removal was
  taken out of the global-route stage.

Diagnosis of the two worst paths:

- Register-port read: ``u_cfg_if.access_address[0]`` at x = 4141 um, decode at 932 um, read multiplexer at
  480 um next to the register file, back to ``read_data_core[2]`` at 3738 um, in one core clock. One
  ``buf_16`` drove 3.2 mm of the address net with 1.6 ns of wire delay at a pin slew of 0.1 ns: the slew
  target doesn't see wire delay on estimates. Fixes: wires cut every 400 um in repair, and the port's clk_core
  registers placed in a region over the register file.
- CORDIC double stage (``g_stage[6].mode_q[1]`` to ``g_stage[7].y_q[15]``, -0.40 ns after the tree): the
  first iteration's cells sit at x = 1680 to 1710 um, the second at 950 um and the register at 668 um, so one
  pipeline stage spans 1 mm. Its logic alone (two 20-bit prefix adders, the direction's fan-out of 41) is
  about 4.6 ns at slow.

Not run for R4: detailed routing, ECO, final stage, sign-off. The next runs start again at placement.
