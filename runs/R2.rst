R2: first full pass with register clones, to GDS, and the whole sign-off run
============================================================================

RTL f6138e0 (unchanged since; the RTL freeze). Flow through detailed routing by ``make place cts grt route``
with ``FLOW_BUILD=build/flow2`` at commit 49b7108 (antenna margin of commit 76d133a from the global route on);
extraction, ECO and final stages by hand with the scripts of commit 0d5fa69 and later, which make runs in
the same order (``make eco final``). 4 threads; the router at 8.

Stages and times
----------------

- Synthesis 145 s, floorplan 9 s, scan 80 s (8 chains of 1,988 to 1,989 flops, 4 lock-up latches).
- Placement 392 s: 35 rotation and MAC registers over 40 loads cloned into 107 copies
  (``R2_4_place_clones.txt``); repair; legalisation. The placed database was written twice, at dc2ddfa and
  49b7108, with the same sha256.
- Clock tree 384 s: setup repair, 65 chained rebuffer cells removed, sizing-only repair, 2,570 hold buffers;
  shift hold 95 s, 399 hold buffers.
- Global route 163 s: no overflow, 31.75% of the resource; 94 antenna violations repaired to 0 on the routes.
- Detailed route 3,205 s: 2,286 s to 0 router violations, one antenna round (9 nets) of 890 s.
- Extraction as sign-off extracts, then the ECO stage: clock net ``clknet_0_u_chip_buf.sample_clock`` split
  from 16 sinks into 2 nets of 8; slew repair on 103 nets; sizing-only setup repair; hold repair at both
  corners (756 buffers); changed nets rerouted: 7,412 nets, 1,131 s to 0 router violations, one antenna
  round (19 nets); 2,053 s in all. A first start of this stage was stopped by hand in detailed routing and
  run again from the start.
- Final stage (``final.tcl`` of 0d5fa69): database, DEF, netlist and the three SPEFs written, then it
  stopped in its own timing report (``report_worst_slack -corner`` is not an option here; fixed in
  1cda5ab). The GDS by ``stream.sh``; the stage summary and pictures by ``write_summary`` and
  ``write_picture`` in a session of their own.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - WNS ns
     - TNS ns
     - Hold ns
     - Notes
   * - 4_place
     - placement, ideal clock
     - -0.11
     - -0.67
     - -0.26
     - 9 endpoints; shift met
   * - 5_cts
     - placement, propagated clock
     - -0.26
     - -1.82
     - +0.05
     - 21 endpoints: port to chip buffer -0.26, rotation engines -0.19
   * - 6_grt
     - global route, both corners
     - -0.84
     - -229.6
     - -0.25
     - read as pessimistic; reported only
   * - 7_route
     - extracted (x1.12 slow, x0.88 fast)
     - -0.87
     - n/a
     - -0.38
     - before the ECO
   * - 7_eco
     - extracted, then estimates on the changed nets
     - -0.36
     - -4.4 (end-point)
     - +0.05
     - 30 endpoints after sizing

Sign-off, whole run
-------------------

``signoff run signoff/stc.toml -D flow_build=build/flow2 --record``, run alone (sign-off itself peaked at
18.4 GB): SIGNOFF FAIL, 26 checks passed, 3 failed, 1,600 s (``excerpts/R2_signoff_summary.txt``).

- ``slack``: 38 of 39 items. Setup at slow_1p08V_125C in ``func`` -0.706 ns, 88 endpoints, 17.7 ns in all;
  typical +1.634 ns, fast +2.169 ns; hold +0.168, +0.090 and +0.029 ns; ``shift`` met at every corner.
- ``electrical``: 11 of 19 items. Chip-buffer SRAM ``A_DIN`` slew (9 pins, worst 0.983 ns against
  0.595 ns) and ``A_DOUT`` capacitance (4 nets, worst 78.7 fF against 64 fF) at slow and typical.
- ``size``: 101,529 logic cells against 96,000.
- Passed: drc (0 markers, 590 rules, main rules only), lvs, routing, antenna, ir (0.120%), clocks (port
  skew 0.178 ns, clock-pin slew 127.6 ps), crossings, equiv, rtl, gatesim (22 of 22), bench, coverage,
  mutants, power (165.4 mW), placement, macros, grid, parasitics, corners, sdc, constrained, exceptions,
  structure, goals.

Diagnosis
---------

- The worst path (``excerpts/R2_worst_setup_path.txt``) has a ``buf_1`` (``wire50429``) driving 258 fF at
  1.6 ns of slew, then four ``buf_1`` fan-out repeaters at 0.34 ns each. These nets were rerouted by the
  ECO; its ``repair_design`` ran after ``read_spef`` and saw no wires (EST-0027, wire-load models), so it
  neither sized these drivers nor buffered the SRAM data pins.
- Fix tried as a second ECO round (run R3): it stopped in the incremental global route, see ``R3.rst``.

Own checks on R2's final layout: scan flush of the final netlist 8 of 8 chains (150,635 instances, 107
clones beside their originals); TopMetal2 check passes with 0 shapes; hand-off views written
(``build/flow2/views``).
