R7: prefix adders after R6's report, second ECO round, register pull, useful skew, clk_cfg leaves
==================================================================================================

Aim: close R6's setup and hold misses at their causes. RTL change after freeze a50913f; flow at commits
a50913f to b584d30. Two builds:

- ``build/flow7`` (development build): synthesis to the first ECO round at a50913f to 4c9869e. Its second
  ECO round stopped in its last step: ``flow/eco.tcl`` was edited while the round ran (OpenROAD reads its
  script as it goes), so no database came of it. A rehearsal of sign-off ran on its first ECO round's
  database (``build/flow7r``, the final stage run by hand on ``7_eco.odb``).
- ``/var/cache/stc-r7`` (clean clone, empty build folder): ``make final views`` from 4c9869e, with
  b67868a and b584d30 pulled before its ECO stages started; then the sign-off run (below). Its stages up
  to the first ECO round repeat ``build/flow7``'s figures exactly (pinned thread counts).

Fixes over R6
-------------

- RTL (the report that asks for it: ``excerpts/R6_worst_setup_path.txt``): the despreader's two sums and
  two accumulations and the 32-bit symbol and erasure counters use the parallel-prefix adder. The mapper
  had folded them into ripple chains: 3.0 ns of the worst path's 6.8 ns of logic, and 6.4 ns for the
  counter. ``tests/prefix_equiv`` proves the adder equal to ``a + b + carry_in`` at 16, 20 and 32 bits.
  55.56% of the frozen core at the floorplan (R6 54.95%).
- ECO without R6's clock-gate delay step, which broke hold into the despreader and the skew target.
- Clock fan-out split at the tree stage, with one buffer level where a gate would drive more than two
  copies (R6 hung four copies on ``sg13g2_slgcp_1``: 0.791 ns of slew).
- Register cloning repeats until no unit register is over 40 loads: a copy's D and SCD load its original's
  predecessor (the first placement stopped on ``lanes[1].u_lane.u_cmac.s3_z[21]`` at 41 loads).
- Global-route stage: a second setup pass of 500 iterations on the rerouted nets.
- Second ECO round on the first round's extraction; routing skipped when nothing changed.
- Register pull in each ECO round: a register reached through three or more repeaters, with 1.2 ns to
  spare at Q, moves beside its D logic and takes its clock from the nearest leaf of the same root with room.
- Useful skew in the second round: a register within 0.03 ns of a setup miss, with 1.0 ns at Q and
  0.15 ns of hold to spare, takes its clock through one ``sg13g2_buf_2``.
- clk_cfg leaves whose driver and sinks span over 500 um get a buffer per two sinks in the second round
  (found by the rehearsal, below).

Stages
------

Slow corner, func, flow's own timing (placement and tree on corrected placement estimates, global route on
its estimates, then extracted parasitics); both builds to the first ECO round:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ns
     - TNS ns
     - Hold ns
     - Note
   * - Placement, after repair
     - -0.327
     - -0.61
     - n/a
     - 4 endpoints, lane 0 CORDIC stage 7; 150,250 cells, 62.97%; 42 registers cloned into 117 copies in
       two passes
   * - Tree, before repair
     - -0.46
     - n/a
     - -0.63
     - one gated branch split (16 sinks under ``u_chip_buf.sample_clock``)
   * - Tree, after setup and hold repair
     - -0.270
     - -1.0
     - +0.05
     - 2,596 hold buffers in func, 160 in shift; 157,184 cells, 67.93%
   * - Global route, before repair
     - -0.67
     - -80.3
     - -0.21
     - R6: -0.96, TNS -168.2
   * - Global route, first setup pass
     - -0.561
     - -10.3
     - n/a
     -
   * - Global route, second setup pass
     - -0.424
     - -2.1
     - n/a
     -
   * - Global route, end of stage
     - -0.48
     - -3.47
     - +0.05
     - 298 hold buffers; 160,062 cells, 68.51%; no overflow. R6: -0.96, TNS -34.9
   * - Detailed route, extracted
     - -0.27
     - n/a
     - -0.03
     - 0 router violations after one antenna round
   * - First ECO round, its own view
     - +0.003
     - 0
     - +0.05
     - 2 registers pulled (7 and 6 repeaters removed), 13 resized, 224 hold buffers
   * - First ECO round, extracted
     - -0.07
     - -0.12
     - +0.05
     - 2 endpoints: ``u_chip_buf.memory_address[7]`` -0.067, ``u_despread.antenna_sum[2].total_re[15]``
       -0.050, both captured early (0.39 and 0.61 ns against their launch)

Rehearsal on the first round's database
---------------------------------------

``signoff run signoff/stc.toml -D flow_build=build/flow7r`` on ``build/flow7r`` (final stage by hand on
``7_eco.odb``): killed by the out-of-memory killer after 24 groups, beside the clone's ECO stage. Of those:
``slack`` failed on the two setup misses above (-0.066 ns) and on the stale hold row; ``clocks`` failed on
clock slew at typ_1p20V_25C, 309 ps against 150 on 12 clk_cfg pins (the register port's input registers
and two lock-up latches, on leaves of 523 to 2,294 um); ``rebuilt`` on the uncommitted views. ``gatesim``
(22 of 22, with the bench's new HALTED check), ``electrical``, ``equiv``, ``crossings``, ``power`` and
the rest passed. DRC, LVS, IR, routing and the later groups did not run.

The fixes that followed: useful skew and the clk_cfg leaf buffers in the second ECO round (b67868a,
b584d30), tried on the same database in a session of their own: worst setup +0.02 ns, hold +0.05 ns
after 15 hold buffers, six clk_cfg leaves buffered.

Clean clone: ECO rounds and final
---------------------------------

The clone's placement, tree and global-route summaries equal ``build/flow7``'s line for line; its routed
extraction (-0.27 ns, hold -0.03 ns) and first ECO round (two registers pulled, view +0.003 ns; extracted
-0.07 ns, hold +0.05 ns) repeat them too.

- Second ECO round (``7_eco2``), on the first round's extraction: useful skew at 5 registers
  (``u_chip_buf.memory_address[7]`` at -0.067 ns, ``u_despread.antenna_sum[2].total_re[15]`` at -0.050 ns,
  three within 0.03 ns; ``u_chip_buf.read_data[16]`` left, 0.515 ns at Q); six clk_cfg leaves buffered
  (23 ``sg13g2_buf_4``); no setup violation left in its view; 15 hold buffers; 152 nets rerouted, one
  antenna round; 1,772 s.
- Final stage, extracted, worst of slow and fast, flow constraints: setup +0.03 ns, TNS 0, hold +0.04 ns
  (``build/flow/reports/8_final_timing.txt`` of the clone).
- The committed views (``views/``) are this build's (commit ea6eb63); the abstract is unchanged.

Sign-off run
------------

``signoff run signoff/stc.toml --record --out build/signoff/stc`` in the clone at ea6eb63 (the committed
views refreshed from its build, the pending slack rows removed), 1,887 s: SIGNOFF FAIL, 29 passed, failed
``clocks`` only (``excerpts/R7_signoff_summary.txt``, ``signoff.csv``):

- ``slack``: 39 of 39. Setup +0.026 ns at slow (``u_chip_buf.memory.macro`` to ``u_chip_buf.read_data[16]``,
  ``excerpts/R7_worst_setup_path.txt``), hold +0.050 ns; func and shift, slow, typical and fast.
- ``clocks``: slew at typ_1p20V_25C 206.05 ps against 150 ps at ``u_cfg_if.address_in[3]``, 2 of 16,030
  pins, func and shift. The second round's leaf buffers group sinks two by two by count: one
  ``sg13g2_buf_4`` sits between register-port input registers far apart. Now rows in ``signoff/pending``.
- ``electrical`` 19 of 19, ``drc``, ``lvs``, ``routing``, ``antenna``, ``ir``, ``gatesim`` 22 of 22,
  ``mutants``, ``coverage``, ``equiv``, ``crossings``, ``power`` (158.2 mW), ``size``, ``goals``, ``faults``,
  ``rebuilt`` 3 of 3: pass.

The sign-off target's own checks, run one by one in the clone (``make signoff`` there would rerun the ECO
rounds: ``flow/pull_registers.tcl`` changed after its first round ran):

- Scan flush of the final netlist (``make -C tests/scan``): 7 of 8 chains traced; chain 4 refused, since
  ``lanes[1].u_lane.u_cmac.s3_z[21]$_DFF_PN0__clone1`` feeds ``s3_z[16]$_DFF_PN0__clone1`` from its Q (the
  second cloning pass copies a cloned register's predecessor). Fails.
- TopMetal2 (``flow/check_topmetal2.py``): 0 shapes, 0 TM2.bR violations. Four-state: FOURSTATE PASS.
- Clock report (``make clock-report FLOW_REPORTS_FROM=build/flow``): clk_core at slow 2.785 to 3.752 ns,
  skew 0.967 ns, slew 0.277 ns (met); clk_cfg slew 0.345 ns against 0.3 (fails)
  (``excerpts/R7_clock_summary.txt``).
- Clone report: not recorded in this run (R6's is the latest).

No release run: the release bars let no open item stand.
