R8: R7's second ECO round again, with the clk_cfg leaf buffers paired by distance
=================================================================================

Aim: close R7's one sign-off miss (clock slew at typ_1p20V_25C, 206 ps against 150 ps on 2 clk_cfg pins).
Cause (``R7.rst``): ``buffer_long_clock_leaves`` grouped a long leaf's sinks two by two by count, so one
``sg13g2_buf_4`` sat between ``u_cfg_if.address_in[3]`` and ``u_cfg_if.write_in``, 1 mm apart. Fix
(c6e1429): pairs of sinks within 150 um, nearest first; a sink with no neighbour that close gets its own
buffer.

Run
---

In the clone of R7 at c6e1429, build folder ``build/flow8``, from R7's first ECO round (``7_eco.odb`` and
its extraction, copied with ``1_synth.v``, ``4_place.odb`` and the scan and clone records). The stage
scripts ran by hand in the order that ``make eco2 final`` runs them, with the same environment
(``FLOW_REPAIR_PASSES`` 6, router at 8 threads, OpenROAD at 4): ``flow/eco.tcl`` with ``FLOW_ECO_FROM=7_eco
FLOW_ECO_TO=7_eco2``, ``flow/final.tcl``, ``flow/stream.sh``, ``flow/views.tcl`` for the abstract and both
Liberty models. Then ``signoff run signoff/stc.toml --record -D flow_build=build/flow8`` and the own clock
report (``make clock-report FLOW_REPORTS_FROM=build/flow8``).

- Second ECO round: the same 5 useful-skew registers as R7; six clk_cfg leaves, 23 buffers (net73958 now
  4); no setup violation in its view; 15 hold buffers; 143 nets rerouted, one antenna round; 1,728 s.
- Final stage, flow's view: setup +0.03 ns, TNS 0, hold +0.04 ns.

Sign-off
--------

``--record`` (1,887 s): SIGNOFF FAIL, 29 passed, failed ``clocks`` on two stale pending rows only: its 16
measured items pass (clock-pin slew at typ 42 ps on clk_cfg, 77 ps on clk_core), and the rows of R7's miss
must then be removed (``excerpts/R8_signoff_summary.txt``). ``slack`` 39 of 39: setup +0.026 ns at slow
(``excerpts/R8_worst_setup_path.txt``), hold +0.050 ns. DRC, LVS, IR, routing, antennas, electrical,
gatesim 22 of 22, mutants, coverage, equivalence, crossings, power (158.2 mW), size, goals, faults and
rebuilt pass. The pending rows were removed (1418281) and the views committed.

Own clock report on R8's final layout: clk_core at slow 2.785 to 3.752 ns, skew 0.967 ns, tree slew
0.277 ns (met); clk_cfg sinks 0.064 ns, but the worst pin of its tree, a new leaf buffer's input at the end
of the long leaf, 0.312 ns against the specification's 0.3 ns: fails (``excerpts/R8_clock_summary.txt``).

Release run
-----------

``signoff run signoff/stc.toml --release -D flow_build=build/flow8`` on the same build at 1418281 (pending
holds only the own clock report's row), 1,591 s: SIGNOFF PASS, 31 passed; lock, frozen and levels not
applicable (``excerpts/R8_release_summary.txt``). Tagged v1.0.
