Runs
====

Each row is one run of the flow or of sign-off. Timing is ``func`` at slow_1p08V_125C with placement
parasitics and an ideal clock, from the flow's own report; hold is the worst hold slack in the same
report. Excerpts of the reports are in ``excerpts/``, pictures in ``images/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area
   * - S1
     - e58fe5a
     - trial synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 74,456 cells, 1.44 mm2
   * - P1
     - f6d417a, rot of then
     - 4_place
     - -11.61
     - -14,031
     - -0.28
     - 0
     - n/a
     - 1.869 mm2 cells, 55.4%
   * - B1
     - e58fe5a
     - bench (RTL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 10 runs pass
   * - C1
     - e58fe5a
     - coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines 99.3%, branches 98.3%, mutants 24/30, 12/20
   * - P2
     - e58fe5a, flow 54c2763
     - 4_place
     - -4.56
     - -4,772
     - -0.40
     - 0
     - n/a
     - 1.914 mm2 cells, 56.0%
   * - P3
     - f6138e0
     - 4_place
     - -0.13
     - -0.69
     - -0.26
     - 0
     - n/a
     - 2.197 mm2 cells, 59.2%

Records of the runs that decided something are ``P1.rst``, ``P2.rst`` and ``P3.rst``.
