Integration of the stc macro
============================

The stc macro is the space-time MMSE combiner of one sector, hardened flat on IHP SG13G2. The chip places
three instances, one per sector. This sheet gives what you need to place, supply, route, time and test each
instance. Port behaviour is in the stc interface document.

Every figure below names the run that made it and the make target that regenerates it. The figures are those
of run R10, ``make signoff`` from a clean clone, signed off (SIGNOFF PASS), and of run R11 (release 1.2),
whose layout, timing and views equal R10's with the metal fill added. Pin and outline tables are unchanged
from run R2, whose abstract equals R10's and R11's byte for byte. Tables marked as generated are rewritten from the
committed views by ``make view-tables``, which ``make views-commit`` runs after it copies the views.

Views
-----

``make views`` writes the views of the final database into ``$(FLOW_BUILD)/views/`` (``build/flow/views/``
by default). ``flow/views.tcl`` writes each view that needs OpenROAD in a session of its own, so that no two
corners are ever loaded together. The SPEF and GDS files are the final stage's own, copied under the views'
names.

==================  =================================  ====================================================
View                File in ``$(FLOW_BUILD)/views/``   Contents
==================  =================================  ====================================================
Layout              ``stc.gds``                        The final stage's GDS, with the cells' and SRAMs'
                                                       layouts
Abstract            ``stc.lef``                        Pins on their layers with their antenna values,
                                                       supply pins on TopMetal1, Metal1 to Metal5 and
                                                       TopMetal1 blocked over the outline; committed as
                                                       ``views/stc.lef``
Timing, slow        ``stc_slow_1p08V_125C.lib``        Functional mode, slow corner, on the slow SPEF;
                                                       committed as ``views/stc_slow_1p08V_125C.lib``
Timing, fast        ``stc_fast_1p32V_m40C.lib``        Functional mode, fast corner, on the fast SPEF;
                                                       committed as ``views/stc_fast_1p32V_m40C.lib``
Timing, shift slow  ``stc_shift_slow_1p08V_125C.lib``  Scan shift at 25 MHz, slow corner, on the slow SPEF;
                                                       committed as ``views/stc_shift_slow_1p08V_125C.lib``
Timing, shift fast  ``stc_shift_fast_1p32V_m40C.lib``  Scan shift at 25 MHz, fast corner, on the fast SPEF;
                                                       committed as ``views/stc_shift_fast_1p32V_m40C.lib``
Netlist             ``stc.v``                          Every cell but fill and decap cells
Netlist for LVS     ``stc_pg.v``                       Every cell, with the ``VDD`` and ``VSS``
                                                       connections
Parasitics, slow    ``stc_slow_1p08V_125C.spef``       The final stage's extraction, capacitance x1.12
Parasitics, fast    ``stc_fast_1p32V_m40C.spef``       The final stage's extraction, capacitance x0.88
Constraints         ``stc_func.sdc``                   Functional mode, resolved on the built clock tree
Constraints         ``stc_shift.sdc``                  Scan shift, resolved alike
==================  =================================  ====================================================

The C model is the reference for every soft symbol, user tag and status bit. ``make model`` builds it into
``build/model/``, and ``build/model/stc_model CASE_DIR -o expected.txt`` runs it on a case folder such as
those in ``tests/cases/``.

Committed views
~~~~~~~~~~~~~~~

The abstract and the four timing models (functional and shift, slow and fast) are kept in ``views/`` so that
you can start from a checkout. Their first comment lines name ``flow/views.tcl``, the make target, and the
database, SPEF and constraints that they come from.

- ``make views-commit`` copies them from ``$(FLOW_BUILD)/views/`` and then runs ``make view-tables``.
- Sign-off's ``rebuilt`` check holds each committed view to the one just built: the LEF byte for byte, and
  every Liberty figure within 1% or 0.5 ps. It does not compare Liberty comments.
- The generator writes no date and no path into these files, so a rebuild from the same database gives the
  same bytes from any build folder.

Timing models
~~~~~~~~~~~~~

- Each model is written with only its own corner loaded. With two corners in one session, the fast model
  would get the slow clock-to-output and hide hold misses at your level.
- The clock ports carry no driver while the models are written, so no port driver delay is counted into the
  arcs. Your clock tree drives ``clk_core`` and ``clk_cfg``.
- ``stc_slow_1p08V_125C.lib`` and ``stc_fast_1p32V_m40C.lib`` cover the functional mode, with ``scan_en`` and
  ``test_mode`` held at 0. ``stc_shift_slow_1p08V_125C.lib`` and ``stc_shift_fast_1p32V_m40C.lib`` cover scan
  shift (see Shift-mode models). Every model names its cell ``stc``, so your netlist links either mode's model.
- The models hold only the paths from and to the ports. Paths inside the macro are not in them.
- In ``stc_func.sdc`` and ``stc_shift.sdc`` each port delay names its reference register, the one nearest to
  the mean clock arrival on the slow corner's extracted tree.

Outline and pins
----------------

The die is 4309.44 x 1077.30 um (run R2), a 4:1 rectangle with the long edges north and south. The abstract
has no ``SYMMETRY`` statement, so place each instance in R0, as drawn. The south edge then faces the antenna
front end, the north edge the decoder, the west edge the code generator, and the east edge your clocks,
reset, register bus and scan.

Signal pins lie on the outline, on Metal2 along the long edges and on Metal3 along the short ones. The table
gives each group's pin centres along its edge. Every pin's centre is in the pin list at the end of this
sheet.

Pin groups, run R2 (generated from ``views/stc.lef``):

.. include:: views_pins.inc

Antenna values
~~~~~~~~~~~~~~

Each signal pin of ``views/stc.lef`` carries the antenna values of what lies behind it inside the macro, in
the form of the kit's SRAM abstracts. ``flow/lef_antenna.py`` adds them in ``make views``, from the same
final database as the abstract.

- ``ANTENNAGATEAREA``, with ``ANTENNAMODEL OXIDE1``: the gate area of the pin net's sinks, on input pins.
- ``ANTENNADIFFAREA``: the diffusion area of the pin net's drivers, on output pins.
- ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA``, per layer: the pin net's wires, vias and pin
  shape inside the macro, as a sum of rectangles (overlaps counted twice, so an upper bound).
- ``ANTENNAMAXAREACAR``, at the pin's layer: the macro's metal on the routing layers up to the pin's layer
  over the smallest single sink gate (an upper bound of the ratio that the macro adds).
- Without them a router takes an input pin as having no gate, and passes any wire on it. With them your
  antenna check (OpenROAD ``check_antennas`` and ``repair_antennas``) holds your wire to each pin to the
  kit's ratios: 200 cumulative on the metals, 20 on the vias, more with a diode.
- ``make antenna-strict`` runs the kit's antenna deck on the filled GDS with a diode counted only where it
  joins the gate at the layer checked (``flow/antenna_strict.sh``); run the same script on the chip's GDS.
  Its result on run R13's layout is in the README.

Figures of run R13's final database:

- Input gate areas run from 0.109 to 1.451 um2; ``clk_core`` and ``clk_cfg`` each drive one ``sg13g2_buf_16``
  (1.451 um2).
- No input pin carries an antenna diode inside the macro.
- Without a diode, ``code_data[29]`` (210.8), ``cfg_wdata[11]`` (175.6) and ``cfg_wdata[12]`` (160.1) stand
  near or over the kit's 200 inside the macro already (upper bounds: overlaps counted twice; OpenROAD's
  ``check_antennas`` passes the macro's own nets): your check adds your wire's area to them, so expect
  diodes at your level on these pins.
- Output pins have 0.707 to 2.827 um2 of driver diffusion.

Largest antenna values by pin group (generated from ``views/stc.lef``):

.. include:: views_antenna.inc

Supplies, layers and keep-outs
------------------------------

The macro has two supplies, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` inside. The supply pins are upright TopMetal1 straps over the full height of the die.

Supply straps, run R2 (generated from ``views/stc.lef``):

.. include:: views_supply.inc

- Inside, Metal1 rails along the rows join the TopMetal1 straps directly. Metal5 straps (2.0 um, 12 um pitch)
  over each SRAM join its Metal4 supply pins to TopMetal1.
- Join the straps from your TopMetal2 grid through TopVia2. In OpenROAD this is a macro grid with
  ``add_pdn_connect`` only.
- Signals inside are routed on Metal2 to Metal5. The abstract blocks Metal1 to Metal5 and TopMetal1 over the
  whole outline, so you can route over the macro on TopMetal2 only.
- TopMetal2 belongs to your level. The macro's GDS holds no TopMetal2 shape (run R2, ``make check-topmetal2``).
- Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for more than
  50 um (TM2.bR), in straps and rings too. ``flow/check_topmetal2.py GDS`` measures it on any GDS, the chip's
  included.
- The macro keeps its cells 10.08 um inside its east and west edges and 11.34 um inside its north and south
  edges. Only the pins' wires and the TopMetal1 straps run there.
- The macro carries its own metal fill on Metal1 to Metal5 and TopMetal1 (the specification, Metal fill);
  the abstract blocks those layers over the whole outline, so the top level neither routes nor fills there.
  Densities of the filled GDS by the kit's density rules (run R11, release 1.2):
  Metal1 46.51%, Metal2 36.46%, Metal3 36.99%, Metal4 49.63%, Metal5 52.70% (35% to 60%), TopMetal1 35.99%
  (25% to 70%); Activ 35.71% and GatPoly 18.21% without fill. Every fill shape lies at least 1 um inside the
  outline (3 um on TopMetal1).
- TopMetal2 is free: the macro holds no TopMetal2 shape, so its 0.00% leaves the kit's global TopMetal2
  minimum (TM2.c, 25%) to the top level's own fill and straps over the macro.
- The fill is floating and is in no SPEF view: extracted as grounded metal it leaves setup at slow at
  +0.008 ns and hold at fast at +0.048 ns (run R11, ``make fill-timing``).
- Give each instance a placement halo of at least 10 um, the keep-out that the macro holds around its own
  SRAMs, so that your router can reach every edge pin on its own layer.

Static IR drop
~~~~~~~~~~~~~~

The requirements allow 2% of static drop per rail, and the drops of the two levels add. The limit is shared
out as the table gives.

=============================================  ===========================  ==================================
Share                                          Limit                        Measured
=============================================  ===========================  ==================================
Macro, from its TopMetal1 pins to every cell   0.5% (6.0 mV at 1.20 V)      VSS 0.122% (1.46 mV), VDD 0.105%
                                                                            (1.26 mV); run R10, sign-off
                                                                            ``ir``, ``make signoff``
Chip, from its supply to the macro's pins      1.5% (18.0 mV at 1.20 V)     Your level's analysis
Sum                                            2% (24.0 mV at 1.20 V)
=============================================  ===========================  ==================================

- The macro's figure is the typical corner at the workload's power, and it holds each of the 171 TopMetal1
  pin shapes of a rail at the supply along its full length. The drop along the straps between your
  TopMetal2 crossings therefore falls in your share.
- Sign-off holds the macro to the full 2%. Run R10 meets the 0.5% share by 0.38 points.
- At 158.3 mW and 1.20 V one instance draws about 132 mA (run R10, typical corner, workload).

Clocks and port timing
----------------------

============  ==========  ============================  ======================================
Clock         Period      Uncertainty (setup, hold)     Relation
============  ==========  ============================  ======================================
``clk_core``  7.234 ns    0.22 ns, 0.05 ns              138.24 MHz, 36 clocks per chip
``clk_cfg``   20.0 ns     0.22 ns, 0.05 ns              Asynchronous to ``clk_core``
============  ==========  ============================  ======================================

Every port is registered inside the macro, and no combinational path joins two ports. The budgets are the
external delays that the macro's constraints (``flow/stc_func.sdc``) allow in functional mode. They are
counted from the mean clock arrival at the macro's registers, at every corner.

================================  ============================================  ==========  =======  ====
Inputs                            Outputs                                       Clock       Max      Min
================================  ============================================  ==========  =======  ====
``chip_data``, ``chip_strobe``    (none)                                        clk_core    2.9 ns   0 ns
``code_data``, ``code_valid``     ``code_ready``                                clk_core    3.9 ns   0 ns
``sym_ready``                     ``sym_data``, ``sym_user``, ``sym_valid``     clk_core    3.3 ns   0 ns
``cfg_req``, ``cfg_we``,          ``cfg_ack``, ``cfg_rdata``                    clk_cfg     10 ns    0 ns
``cfg_addr``, ``cfg_wdata``
``scan_en``, ``scan_in``          ``scan_out``                                  clk_core    1.81 ns  0 ns
================================  ============================================  ==========  =======  ====

- Each input is driven by an ``sg13g2_buf_4`` in the constraints, and each port has a 25 fF load.
- The scan budget in functional mode is a quarter of the core period. In shift mode every port has 10 ns, a
  quarter of the 40 ns shift period.
- Paths from ``rst_n`` are held to one core period (7.234 ns), with no hold check.
- ``clk_core`` and ``clk_cfg`` meet only inside the macro, through synchronisers.

Port timing in the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models carry the budgets as arcs from the macro's clock pins, with the macro's clock insertion
delay inside them. An input meets the macro's setup when it arrives at the pin no later than the period less
the setup figure, counted from the clock edge at the macro's clock pin. It meets hold when it changes no
earlier than the hold figure. A budget of *B* corresponds to an arrival of the mean insertion delay plus *B*.
An output is valid at the clock-to-output figure after the edge at the macro's clock pin.

Port arcs, run R10 (generated from ``views/stc_slow_1p08V_125C.lib`` and ``views/stc_fast_1p32V_m40C.lib``):

.. include:: views_timing.inc

- ``scan_en`` and ``test_mode`` have no arc, because the functional mode holds them at 0. The arc of
  ``rst_n`` is its recovery check, written as setup.
- ``scan_in`` reaches the first register of each chain, which is clocked by ``clk_core`` or ``clk_cfg``.
- The mean of the registers is ``mean_clock_arrival`` in the session that wrote each model. The models carry
  it in their header comment.

Shift-mode models
~~~~~~~~~~~~~~~~~

The shift models time scan shift as ``stc_shift.sdc`` gives it: ``clk_core`` and ``clk_cfg`` at 40 ns
(25 MHz), in phase, with 10 ns port budgets. Library names ``stc_shift_slow_1p08V_125C`` and
``stc_shift_fast_1p32V_m40C``, cell ``stc``.

- The shift constraints hold ``scan_en`` and ``test_mode`` at 1 by case analysis. ``write_timing_model``
  writes no arc for a pin held constant, so the session that writes the shift models releases both:

  - ``scan_en`` switches between shift and capture at the test clock. Its arcs are the setup and hold of the
    scan flip-flops' scan enable and of the clock gates' test enable, in both domains.
  - ``test_mode`` stays at 1 through a test, but it steers every register's reset past the release
    synchronisers and must settle before shift starts. Its arcs are those recovery and removal checks,
    written as setup and hold.
  - Hold either pin at 1 by case analysis at your level and its arcs are disabled there.

- Releasing the two pins changes no other arc. A trial on run R10's database at the slow corner wrote the
  model with both held: no arc on ``scan_en`` and ``test_mode``, every other arc within 0.5 ps.
- With ``test_mode`` at 1, ``rst_n`` reaches every register directly: its recovery arcs are those of the
  table below, not the functional ones.
- The kit's scan flip-flops carry their D checks with no scan-enable condition. The functional ports
  therefore keep their arcs in the shift models, where they time the capture cycle at 40 ns. The line below
  the tables gives their largest difference from the functional models.
- Chains 1 to 4 start on ``clk_cfg`` registers, chains 0, 5, 6 and 7 on ``clk_core`` registers. Every chain
  ends on a ``clk_core`` register.

Shift-mode port arcs, run R10 (generated from ``views/stc_shift_slow_1p08V_125C.lib`` and
``views/stc_shift_fast_1p32V_m40C.lib``, against the functional models):

.. include:: views_timing_shift.inc

Clock insertion for your tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Balance your tree so that each macro clock pin leads your registers that talk to the macro by the macro's
mean insertion delay. The insertion delay differs by corner, so balance at the slow corner and check hold at
the fast one with the fast model.

Sign-off measures the mean arrival with the constraints' ``sg13g2_buf_4`` driving each clock port, so its
figures lie above the models' undriven ones.

======================================  ===============  ===============  ===============
Run R13, sign-off ``clocks``            slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
======================================  ===============  ===============  ===============
``clk_core`` mean register arrival      3.276 ns         2.118 ns         1.469 ns
``clk_cfg`` mean register arrival       1.347 ns         0.871 ns         0.603 ns
``clk_core`` port registers from mean   0.231 ns         0.153 ns         0.096 ns
``clk_cfg`` port registers from mean    0.243 ns         0.143 ns         0.091 ns
======================================  ===============  ===============  ===============

- The ``clk_cfg`` port registers spread by up to 0.243 ns at slow (sign-off's limit 0.6 ns): the register
  port's input registers lie up to 2.3 mm apart, and the far ones sit behind leaf repeaters. Keep the
  ``cfg_*`` budgets as the table of budgets gives them; they already allow for it.

``make signoff`` regenerates these figures (``build/signoff/stc/report.json``).

Power
-----

======  ==========  ===============  =========================================================  ======
Mode    Power       Corner           Parts                                                      Run
======  ==========  ===============  =========================================================  ======
func    158.3 mW    typ_1p20V_25C    clock network 49.0 mW, sequential 57.1 mW, combinational   R10
                                     46.4 mW, SRAMs 5.7 mW, leakage 0.04 mW
shift   not run
======  ==========  ===============  =========================================================  ======

- The func figure is sign-off's ``power`` check on the bench's sustained workload (``test=workload``),
  209.6 us with ``clk_core`` at 7.234 ns and ``clk_cfg`` at 20 ns, on the final netlist with its parasitics.
  ``make signoff`` regenerates it.
- The workload's activity comes from a simulation without cell delays, so glitch power is left out.
- Sign-off measures power in the workload's mode only, so scan shift has no figure.
- Three instances take 475 mW at the typical corner in functional operation.

What the macro needs from your level
------------------------------------

Clocks
~~~~~~

- ``clk_core`` at 138.24 MHz and ``clk_cfg`` at 50 MHz. The two clocks need no phase or frequency relation.
- In scan shift, drive both clocks at 25 MHz (40 ns) from one test clock, in phase at the macro's pins. The
  shift constraints time them together, and chains that pass both domains do so through lock-up latches.

Reset
~~~~~

- ``rst_n`` is active low and asserts asynchronously in both domains. Hold it low for at least 100 ns (stc
  interface document, Reset). The clocks may run or stop meanwhile.
- Each domain leaves reset on its own second clock edge after ``rst_n`` rises, so you need no synchroniser
  for the macro. The first edge at which a domain takes input is its third clock edge after ``rst_n`` rises.
  Each clock must run for the domain behind it to leave reset.
- While the macro is in reset, ``code_ready``, ``sym_valid`` and ``cfg_ack`` are 0.

Scan
~~~~

======  ========================  ===============================================  ==================
Chains  Length                    Domains                                          Run
======  ========================  ===============================================  ==================
8       1,985 to 1,991 registers  Chains 1 to 4 pass both clocks, through 4        R10, ``make signoff``
                                  lock-up latches. Chains 0, 5, 6 and 7 hold only
                                  ``clk_core`` registers.
======  ========================  ===============================================  ==================

- Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.
- For shift, set ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en`` also opens every clock gate, and
  ``test_mode`` makes ``rst_n`` reach every register directly, past the release synchronisers.
- Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Status
------

Run R10 is signed off: SIGNOFF PASS, 30 checks, in ``func`` and ``shift`` at the slow, typical and fast
corners. Run R11 (release 1.2) is the same layout with the metal fill; its sign-off, with the density rules
on, passes 29 checks and is open on TM2.c alone (the kit's global TopMetal2 minimum, left to the top level). Worst setup slack +0.026 ns at slow, worst hold slack +0.050 ns at fast, inside the macro. Every
SRAM pin meets its slew and capacitance limits. Both clock trees meet the specification's insertion (at most
4.2 ns), skew (at most 1.0 ns) and slew (at most 0.3 ns) targets at slow. The scan flush passes on all 8
chains of the final netlist.

Pin list
--------

Every signal pin's centre, run R2 (generated from ``views/stc.lef``):

.. include:: views_pin_list.inc
