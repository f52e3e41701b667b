F1: metal fill on run R10's final database
==========================================

Aim: fill settings that meet the kit's density rules on Metal1 to Metal5 and TopMetal1 and keep setup at
slow and hold at fast met with the fill extracted.

Inputs: R10's ``final.odb`` and ``final_slow.spef`` (flow 23b75d5). Each variant: OpenROAD's
``density_fill`` with the variant's rules at 3 or 4 threads, then the fill shapes turned into shapes of VSS,
extracted as sign-off extracts (OpenRCX, the kit's rules, slow 1.12 and fast 0.88 times the capacitance),
and ``func`` timed with ``flow/stc_func.sdc`` at slow (setup) and fast (hold), one corner a session. The
trial's scripts are the early forms of ``flow/fill.tcl`` and ``flow/fill_timing.tcl``; its files are not
kept.

Extraction of the fill
----------------------

- The filled database (fill as ``dbFill``) extracts to the same SPEF as ``final.odb``: identical but for
  its date line. Sign-off's extraction therefore sees no fill.
- Fill as grounded metal is the bound that the trial measures; floating fill couples through its own
  capacitance in series and adds less.

Variants
--------

Fill: the share of the 4,642,560 um2 die that each layer's fill covers. Before fill (trial D1): Metal1
30.8%, Metal2 13.2%, Metal3 16.9%, Metal4 10.4%, Metal5 11.0%, TopMetal1 5.8%; minimum 35% (TopMetal1
25%). Slack in ns as reported (two decimals), worst of every endpoint; without fill +0.03 setup at slow,
+0.05 hold at fast.

.. list-table::
   :header-rows: 1

   * - Variant
     - Shapes, spacing
     - Keep-outs (um beside / over and under)
     - Fill M1 / M2 / M3 / M4 / M5 / TM1 %
     - Capacitance
     - Setup slow
     - Hold fast
   * - platform
     - the platform's rules: 2 x 5 um, 1.2 um apart, 1.0 um from metal
     - none
     - 0.3 / 2.7 / 2.9 / 13.9 / 14.5 / 29.7
     - not measured
     - not measured
     - not measured
   * - e
     - 1 to 5 um in 0.5 um steps; 0.42 um on M1 to M3, 1.0 um from metal on M4 and M5
     - none
     - 16.5 / 25.3 / 23.7 / 33.5 / 34.7 / 39.5
     - x1.121 (median net x1.099, 1% of nets over x1.48)
     - -0.20
     - +0.05
   * - v1
     - 0.5 um steps; 0.42 um on M1 to M5
     - clock and signal nets under 0.35 ns: 0.5 / 0
     - 15.7 / 21.6 / 19.4 / 39.1 / 46.1 / 31.2
     - x1.124
     - -0.06
     - +0.05
   * - v2
     - as v1
     - clock and signal under 0.35 ns: 0.5 / 0.5
     - 15.3 / 20.0 / 18.3 / 35.5 / 44.6 / 30.6
     - x1.116
     - -0.03
     - +0.05
   * - v3
     - 0.5 um steps; M5 0.6 um from metal
     - clock and signal under 0.15 ns: 1.5 / 1.0; under 0.45 ns: 0.5 / 0.2
     - 14.8 / 16.7 / 15.3 / 31.2 / 37.2 / 29.3
     - x1.091
     - +0.01
     - +0.05
   * - v4
     - as v3 in 0.25 um steps
     - as v3
     - 15.0 / 18.4 / 16.1 / 32.4 / 38.6 / 29.3
     - not measured
     - not measured
     - not measured
   * - v5
     - 0.25 um steps
     - clock 0.5 / 0; signal under 0.15 ns: 1.5 / 1.0; under 0.45 ns: 0.5 / 0.2
     - 15.7 / 23.4 / 20.2 / 39.5 / 41.9 / 30.2
     - x1.118
     - -0.00
     - +0.05
   * - v6
     - 0.25 um steps
     - clock 0.5 / 0; under 0.15 ns: 1.5 / 1.0; under 0.35 ns: 0.5 / 0
     - 15.9 / 23.8 / 20.6 / 40.4 / 42.3 / 31.1
     - x1.122
     - -0.00
     - +0.05
   * - v7 (taken)
     - 0.25 um steps
     - clock 0.5 / 0; under 0.15 ns: 2.5 / 1.5; under 0.45 ns: 0.5 / 0.2
     - 15.7 / 23.2 / 20.1 / 39.2 / 41.7 / 30.2
     - x1.117
     - +0.01
     - +0.05
   * - v8
     - 0.25 um steps
     - clock 0.5 / 0; under 0.25 ns: 2.0 / 1.0; under 0.45 ns: 0.5 / 0.2
     - 15.6 / 23.0 / 19.9 / 38.9 / 41.5 / 30.1
     - x1.116
     - +0.00
     - +0.05

Findings
--------

- Metal2 binds: at the kit's minimum spacing and with no keep-out, its fill reaches 25.3% of the die
  (38.5% in all); every keep-out costs Metal2 first. 0.25 um steps gave 1.7 points more than 0.5 um steps.
- The setup loss is on the critical paths' own nets: endpoints of 0.04 ns lost 0.07 to 0.10 ns with 0.5 um
  keep-outs on them (v1, v2), and kept +0.01 ns only with 1.5 to 2.5 um (v3, v7). Keeping the clock trees
  1.5 um clear (v3) cost Metal2 6.5 points; 0.5 um beside them (v5 to v8) gave the same setup.
- Hold at fast is +0.05 ns with and without fill: fill slows the data paths, and the clock trees keep clear.
- v7 is the fill stage's setting (``flow/fill.tcl``): every layer over the minimum (Metal2 36.4%, Metal3
  37.0% in all) and under the 60% maximum (Metal5 52.7%), setup +0.01 ns.
