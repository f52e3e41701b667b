Integration of the stc macro
============================

The stc macro is the space-time MMSE combiner of one sector, hardened flat on IHP SG13G2. The chip places
three instances, one per sector. This sheet gives what you need to place, supply, route and time the macro
at the chip level. Port behaviour is in the stc interface document.

Views
-----

``make views`` writes the views of the final database into ``build/flow/views/``
(``$(FLOW_BUILD)/views/``). Each view comes from ``flow/views.tcl`` in an OpenROAD session of its own.

==============================  ==========================================================================
File                            Contents
==============================  ==========================================================================
``stc.lef``                     Abstract (``write_abstract_lef -bloat_occupied_layers``)
``stc.v``                       Netlist without fill and decap cells
``stc_pg.v``                    Netlist with every cell and the ``VDD`` and ``VSS`` connections, for LVS
``stc_func.sdc``                Functional constraints as resolved on the built clock tree
``stc_shift.sdc``               Scan-shift constraints, resolved alike
``stc_slow_1p08V_125C.lib``     Timing model, slow corner, functional mode
``stc_fast_1p32V_m40C.lib``     Timing model, fast corner, functional mode
``stc.spef``                    Parasitics extracted with the platform's OpenRCX rules (one nominal corner);
                                the final stage also writes ``final_slow.spef`` and ``final_fast.spef``
                                (capacitance x1.12 and x0.88), which the timing models read
``build/flow/final.gds``        Layout, from the finish stage
``model/``                      C model, the reference for every soft symbol and status bit
==============================  ==========================================================================

- Each timing model is written with only its own corner loaded. With two corners in one session, the fast
  model would get the slow clock-to-output and hide hold misses at the top.
- The timing models leave the clock ports undriven, so no port driver delay is counted into the arcs.
  Your clock tree drives ``clk_core`` and ``clk_cfg``.
- The models cover the functional mode: ``scan_en`` and ``test_mode`` are held at 0, and the scan arcs are
  absent. Time scan shift with the netlist, ``stc_shift.sdc`` and the SPEF.
- Each model is timed on the final stage's SPEF, at the extraction rules' one nominal corner, and on the
  placement estimate where no SPEF exists. Its header says which.
- The SPEF is written only from a routed database. The SPEF step stops on a database without wires.

Outline and pins
----------------

The die is a 4:1 rectangle, 4309.44 x 1077.30 um (run P3), with the long edges north and south. Signal
pins are 0.20 x 0.84 um, on Metal2 along the long edges and on Metal3 along the short ones, each group
spread evenly along its stretch in bit order. The spans below are pin centres as ``stc.lef`` gives them for
that outline. The LEF is the reference.

=====  =======  ============================================================  ======================
Edge   Layer    Ports, in order along the edge                                Span (um)
=====  =======  ============================================================  ======================
South  Metal2   ``chip_data[0..63]``, ``chip_strobe`` (west to east)          x 805.4 to 928.3
North  Metal2   ``sym_data[0..31]``, ``sym_user[0..3]``, ``sym_valid``,       x 1677.6 to 3561.1
                ``sym_ready`` (west to east)
West   Metal3   ``code_data[0..31]``, ``code_valid``, ``code_ready``          y 153.7 to 1052.5
                (south to north)
East   Metal3   ``scan_out[0..7]``, ``scan_in[0..7]``, ``scan_en``,            y 162.1 to 915.2
                ``test_mode``, ``cfg_req``, ``cfg_we``, ``cfg_addr[0..7]``,
                ``cfg_wdata[0..17]``, ``clk_cfg`` (y 526.7), ``rst_n``
                (y 534.7), ``clk_core`` (y 542.6), ``cfg_wdata[18..31]``,
                ``cfg_ack``, ``cfg_rdata[0..31]`` (south to north)
=====  =======  ============================================================  ======================

Place each instance so that the south edge faces the antenna front end, the north edge the decoder and the
west edge the code generator. The clock pins sit mid-way up the east edge.

Supplies and layers
-------------------

- Supplies: ``VDD`` and ``VSS`` only. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside.
- Supply pins: vertical TopMetal1 straps, 2.2 um wide, over the full height of the die. There are 57 of each
  net, 75.6 um apart. The left edges of the ``VSS`` straps lie at x = 22.58 um + k x 75.6 um, and each
  ``VDD`` strap lies 37.8 um east of a ``VSS`` strap.
- Inside: Metal1 rails along the rows, joined directly to the TopMetal1 straps; Metal5 straps (2.0 um,
  12 um pitch) over each SRAM, joined to its Metal4 supply pins and to TopMetal1.
- Signals are routed on Metal2 to Metal5. The abstract blocks Metal1 to TopMetal1 over the whole outline.
- TopMetal2 belongs to the top level, and the macro's flow draws none on it. Join the TopMetal1 straps from your
  horizontal TopMetal2 grid through TopVia2 (in OpenROAD, a macro grid with ``add_pdn_connect`` only).
- Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for more than
  50 um (TM2.bR), straps and rings included. ``flow/check_topmetal2.py GDS`` measures it on any GDS and
  reports the TopMetal2 shape count.
- The static IR-drop limit of 2% per rail is shared between the levels, because their drops add. The
  macro's own drop is in the table of routed-run figures below.

Clocks and port budgets
-----------------------

============  ==========  ============================  ======================================
Clock         Period      Uncertainty (setup, hold)     Relation
============  ==========  ============================  ======================================
``clk_core``  7.234 ns    0.22 ns, 0.05 ns              138.24 MHz, 36 clocks per chip
``clk_cfg``   20.0 ns     0.22 ns, 0.05 ns              Asynchronous to ``clk_core``
============  ==========  ============================  ======================================

Every port is registered inside the macro, and no combinational path joins two ports. Budgets are the
external delays that the macro's constraints allow, in functional mode, counted from the mean clock arrival
at the macro's registers.

================================  ============================================  ==========  ========
Inputs                            Outputs                                       Clock       Budget
================================  ============================================  ==========  ========
``chip_data``, ``chip_strobe``    (none)                                        clk_core    2.9 ns
``code_data``, ``code_valid``     ``code_ready``                                clk_core    3.9 ns
``sym_ready``                     ``sym_data``, ``sym_user``, ``sym_valid``     clk_core    3.3 ns
``cfg_req``, ``cfg_we``,          ``cfg_ack``, ``cfg_rdata``                    clk_cfg     10.0 ns
``cfg_addr``, ``cfg_wdata``
``scan_en``, ``scan_in``          ``scan_out``                                  clk_core    1.81 ns
================================  ============================================  ==========  ========

- Minimum delays are 0 ns on every port. The scan budget is a quarter of the period.
- Every input is driven by an ``sg13g2_buf_4`` in the constraints, and every port has a 25 fF load.
- The timing models count the macro's clock insertion delay into each arc. Balance your tree to the
  latency that the models give, at each corner.
- ``clk_core`` and ``clk_cfg`` meet only inside the macro, through synchronisers.
- Paths from ``rst_n`` are held to one core period (7.234 ns), with no hold check.

Modes and scan
--------------

======  =========================================  =====================================================
Mode    Inputs                                     Clocks
======  =========================================  =====================================================
func    ``scan_en`` = 0, ``test_mode`` = 0         As above
shift   ``scan_en`` = 1, ``test_mode`` = 1         Both 40 ns (25 MHz), in phase; every port 10 ns budget
======  =========================================  =====================================================

- Eight chains, ``scan_in[i]`` to ``scan_out[i]``, are stitched by location. Chains that pass both clock
  domains do so through lock-up latches.
- ``scan_en`` also opens every clock gate (``sg13g2_slgcp_1`` test enable).
- ``test_mode`` = 1 makes ``rst_n`` reach every register directly, past the release synchronisers.
- Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Reset
-----

- ``rst_n`` is active low. It clears both domains at once, asynchronously, and each domain leaves reset on
  its own second clock edge after ``rst_n`` rises.
- The minimum low time is 100 ns. Both clocks may run or stop meanwhile.
- While the macro is in reset, ``code_ready``, ``sym_valid`` and ``cfg_ack`` are 0.

Figures from the routed run
---------------------------

Run R2, sign-off on extracted parasitics, and the views of its final database.

================================================  ==========================================================
Figure                                            Value
================================================  ==========================================================
``clk_core`` mean insertion delay                 4.028 ns slow, 2.610 ns typical, 1.830 ns fast
``clk_cfg`` mean insertion delay                  1.336 ns slow, 0.832 ns typical, 0.553 ns fast
Port register spread from the mean                ``clk_core`` 0.178 ns slow, 0.099 ns typical, 0.063 ns fast;
                                                  ``clk_cfg`` 0.037, 0.038 and 0.031 ns
Clock-to-output, input setup and hold             in ``stc_slow_1p08V_125C.lib`` and ``stc_fast_1p32V_m40C.lib``
Power at the sustained workload, typical corner   165.4 mW (clock network 62.1 mW, SRAMs 5.8 mW)
Static IR drop of the macro                       VSS 0.120% (1.44 mV), VDD 0.117% (1.40 mV), fed over the
                                                  171 TopMetal1 pin shapes of each rail
Scan chain lengths                                1,988 to 1,989 flops, 8 chains, 4 lock-up latches
TopMetal2 shapes in the GDS                       0
================================================  ==========================================================

The macro is not signed off: setup at the slow corner misses by 0.706 ns inside the block, and nine SRAM
data pins of the chip buffer exceed their slew limit (README, Open items). The timing models hold only the
port paths, so the internal setup miss does not show in them.
