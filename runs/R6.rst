R6: record run, both-direction CORDIC iteration, clock-gate skew in the ECO
===========================================================================

``make signoff`` in a clean clone of commit 4ced901 (``/var/cache/stc-proof``, empty build folder), with the
RTL change after freeze (second CORDIC iteration of each stage computes both directions). Before the ECO
stage started, commits 1100114 and ba1c5fe (ECO on the routed SPEF alone, clock-gate skew step) were pulled
into the clone; no input of an earlier stage changed. The flow's makefile stayed at 4ced901's, whose ECO
stamp does not list ``flow/gate_skew.tcl`` (ba1c5fe adds it). The sign-off step ran as
``make signoff SIGNOFF_ARGS=--record`` on the same build once the committed views were refreshed from it
(``make views-commit``).

Stages
------

Slow corner, func; placement and tree on corrected placement estimates, global route on its estimates,
then extracted parasitics (kit rules, capacitance x 1.12 at slow):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ns
     - TNS ns
     - Hold ns
     - Note
   * - Placement, after repair
     - -0.223
     - -0.5
     - n/a
     - 11 endpoints, ``lanes[1].u_lane.u_cmac.acc_re[35]``; 148,461 cells, 62.4%
   * - Tree, before repair
     - -0.58
     - n/a
     - -0.66
     -
   * - Tree, after setup and hold repair
     - -0.390
     - -1.1
     - +0.05
     - 1,905 hold buffers in func, 158 in shift
   * - Global route, before repair
     - -0.96
     - -168.2
     - -0.19
     -
   * - Global route, after setup repair
     - -0.452
     - -21.7
     - n/a
     - ``lanes[0].u_lane.u_rot.context_pair_next[2]``
   * - Global route, end of stage
     - -0.96
     - -34.9
     - +0.05
     - after 265 hold buffers and antenna repair; 157,501 cells, 67.7%; no overflow
   * - Detailed route, extracted
     - -0.97
     - n/a
     - -0.08
     - 0 router violations, antennas clean after one round
   * - ECO, the stage's own view
     - -0.199
     - -0.3
     - +0.05
     - 2 delay cells at ``u_despread.accumulate_gate``, 31 resized, 485 hold buffers
   * - Final, extracted
     - -0.63
     - -8.26
     - -0.08
     - worst of slow and fast

Failing endpoints on the final layout (slow, extracted), by register group:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst D slack ns
     - Worst Q slack ns
   * - ``u_despread.antenna_sum[*].total_im``, ``total_re``
     - 11
     - -0.629
     - 4.30
   * - ``lanes[*].u_lane.u_rot.context_pair_next``
     - 17
     - -0.276
     - -0.135
   * - ``u_regs.sym_count``
     - 2
     - -0.239
     - 4.88
   * - ``lanes[*].u_lane.u_rot.context_row``
     - 12
     - -0.210
     - -0.271
   * - 6 other groups
     - 7
     - -0.130 to -0.002
     -

The CORDIC stages, 305 of R5's 383 failing endpoints after global routing, are no longer among them.

Diagnosis
---------

- Despreader. Its accumulators capture the chip-buffer read registers' data through two ripple-carry
  sums in one clock, and their clock gate (``u_despread.accumulate_gate``) is clocked about 0.5 ns ahead of
  the read registers' gate (``u_chip_buf.read_gate``). The ECO's clock-gate step could delay the gate by
  0.40 ns before the hold slack into those registers ran out (hold room -0.140 ns after two cells).
- Hold repair after global routing put delay on the same paths: the stage's setup slack went from -0.452 to
  -0.96 ns with its 265 hold buffers.
- The ECO reads optimistic: nets it changes keep no wires until the final extraction (-0.199 against
  -0.63 ns). R5's ECO, without the clock-gate step, read -0.079 against -0.14 ns.

Figures of the whole sign-off run are in ``signoff.csv`` and ``excerpts/R6_signoff_summary.txt``.

Own checks on R6's build
------------------------

Run as make targets after the sign-off run (``make signoff`` stops at sign-off's FAIL):

- ``make scan-flush FLUSH_STAGE=final``: 8 of 8 chains flush on the final netlist (lengths 1,987 to 1,991,
  122 placement copies beside the chains).
- ``make check-topmetal2``: 0 TopMetal2 shapes, 0 TM2.bR violations.
- ``make fourstate``: FOURSTATE PASS.
- ``make clock-report``: fails at slow on ``clk_core`` skew (1.155 ns against 1.0) and pin slew (0.791 ns
  against 0.3, at ``clkbuf_0_u_despread.accumulate_clock_split3/A``); insertion 2.763 to 3.917 ns meets
  4.2 ns; ``clk_cfg`` meets all three (``excerpts/R6_clock_summary.txt``). The ECO's clock-net split
  (``split_clock_fanout``) hung three copies of the despreader's first gated buffer on the clock gate's own
  output, and its clock-gate step delayed that gate by 0.40 ns.
- ``make clone-report``: 43 registers, 122 copies; no rotation or MAC register over 40 loads at placement
  or on the final layout (``excerpts/R6_clone_report.txt``).

Release run
-----------

``signoff run signoff/stc.toml --release --out build/signoff/release`` on the same build, with the pending
rows of commit 4589fcc: SIGNOFF FAIL, 30 checks passed, ``slack`` failed (the release bars let no open item
stand: setup -0.629 ns at slow, hold -0.084, -0.060 and -0.034 ns at slow, typical and fast in both modes).
``electrical`` passes with its pending row removed. No release was tagged.
