R1: first pass to GDS from P3's placement
=========================================

P3's placed database (RTL f6138e0) taken through the new stages one by one, as the scripts stood while
they were written; the scripts landed in db0dda5 to 35c952a. Stages run by hand with the flow's
environment, 4 threads, the router at 8.

Stages and times
----------------

- Clock tree (``cts.tcl``): trees 60 s, legalisation 15 s, SDC on the tree 64 s, setup repair 254 s,
  hold repair (both corners, 0.05 ns margin) 50 s: 2,726 hold buffers; 454 s in all.
- Shift hold (``cts_shift.tcl``): 152 endpoints from -2.81 ns to +0.05 ns with 441 hold buffers.
- Global route (``grt.tcl``): 1,825 antenna cells at the SRAM edges, no overflow (31.2% of the resource),
  97 antenna violations repaired to 0 on the routes; 140 s.
- Detailed route (``route.tcl``): fill, 1,978 s to 0 router violations; 8 nets over the antenna ratio, two
  repair rounds of 840 s and 928 s; 3,771 s in all; 9.3 GB peak.
- Final (a copy of ``final.tcl`` that renames 3,260 tree nets, see below): RCX, DEF, netlist, GDS.

Tool lines and diagnosis
------------------------

- After the tree, the first setup repair ran on ``u_cfg_if`` SCE pins at -2.17 ns: the flow's session leaves
  ``scan_en`` free, and its own paths were timed. Both test inputs are constant in every timed mode, so the
  flow's session no longer times their paths (``stc_func.sdc``, flow branch only).
- Setup repair at global route made WNS worse (-0.67 to -2.04 ns in 770 iterations): stopped, and the
  global-route stage now only reports.
- The shift report after the tree showed hold at -2.81 ns from ``clk_cfg`` into ``clk_core`` registers:
  in shift the two clocks are timed in phase, and their trees differ by 3.2 ns (1.2 against 4.4 ns at the
  slow corner). The shift hold stage followed.
- ``clk_core``'s tree is 4.4 ns deep at the slow corner along the 4.3 mm outline. Its worst skew is
  between clock-gate branches: the chip buffer's read registers at 4.55 ns, the despreader's at 3.81 ns,
  which held the chip-buffer-to-despreader paths at -0.30 ns. ``-balance_levels`` changed nothing
  (pre-repair WNS -0.75 ns both ways).
- ``fanout_trees.tcl`` named each tree net after its buffer: 3,260 clashes, which Verilog refuses. Fixed at
  dc2ddfa; R1's final stage renamed the nets.

Results
-------

- After the tree (``func``, slow corner, placement parasitics): WNS -0.45 ns, TNS -5.83 ns, 51 endpoints;
  hold +0.03 ns. ``shift``: setup met, hold -2.81 ns before the shift stage, +0.05 ns after.
- At global route (both corners, global-route parasitics): WNS -0.95 ns, TNS -242.7 ns, hold -0.27 ns.
- Routed: 0 router violations, 0 antenna violations; 149,932 nets extracted.
- Sign-off on the routed design: see the README (run R1 there).
