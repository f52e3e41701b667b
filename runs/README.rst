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
     - -
     - -
     - -
     - -
     - -
     - 74,456 cells, 1.44 mm2
   * - P1
     - f6d417a, rot of then
     - 4_place
     - -11.61
     - -14,031
     - -0.28
     - 0
     - -
     - 1.869 mm2 cells, 55.4%
   * - B1
     - e58fe5a
     - bench (RTL)
     - -
     - -
     - -
     - -
     - -
     - 10 of 10 runs pass
   * - C1
     - e58fe5a
     - coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - lines 99.3%, branches 98.3%, mutants 24/30, 12/20
   * - P2
     - e58fe5a, flow 54c2763      4
     - _place          -
     - 4.56     -
     - 4,772      -
     - 0.40    0
     - -
     - 1
     - .914 mm2 cells, 56.0%

Records of the runs that decided something are ``P1.rst`` and ``P2.rst``.
