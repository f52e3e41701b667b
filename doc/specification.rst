Specification of the stc macro
==============================

The stc macro is the space-time MMSE combiner of one sector of a CDMA base-station receiver, hardened
flat on IHP SG13G2 at a 138.24 MHz core clock. It despreads four antennas and two fingers for each of 16
users, and adapts each user's eight combining weights by inverse-QR RLS with CORDIC Givens rotations.
The ports and registers are given in the stc interface document; this document gives the design behind
them. The requirements govern where this document differs from them.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Note
   * - ``NUM_LANES``
     - 2
     - Users = 8 x ``NUM_LANES``; throughput needs 2
   * - Taps per user *N*
     - 8
     - 4 antennas x 2 fingers
   * - Factor entries
     - 36
     - *N* (*N* + 1) / 2, upper-triangular
   * - Chip period
     - 36 core clocks
     - 3.84 Mcps at 138.24 MHz
   * - Frame
     - 576 core clocks
     - 16 chip periods, one symbol of every user
   * - CORDIC iterations
     - 16
     - two per pipeline stage, 8 stages
   * - CORDIC width
     - 20 bits
     - x and y; angle 16 bits (binary angle, 2^16 = 2 pi)

Clocks, resets and modes
------------------------

- ``clk_core`` (7.234 ns) clocks everything but the register port's interface.
- ``clk_cfg`` (20 ns) clocks ``cfg_if``: the port's input and output registers and the acknowledge
  synchroniser.
- ``rst_n`` is asserted asynchronously in both domains. Each domain has its own two-flop release
  synchroniser (``reset_sync``); ``test_mode`` = 1 selects ``rst_n`` directly.
- Crossings: ``cfg_req`` enters ``clk_core`` by a two-flop synchroniser; ``cfg_addr``, ``cfg_we`` and
  ``cfg_wdata`` are held by the requester and sampled in ``clk_core`` only once the synchronised request is
  seen (qualified). The acknowledge level returns by a two-flop synchroniser into ``clk_cfg``; read data is
  held stable in ``clk_core`` from before the acknowledge rises until after the request falls, and is
  sampled in ``clk_cfg`` when the synchronised acknowledge rises (qualified).
- Modes: ``func``; ``shift`` (scan shift, both clocks at 40 ns, ``scan_en`` = 1, ``test_mode`` = 1).
- Clock gates: ``clock_gate`` wraps ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Register groups
  that load rarely (slot table, shadow copies, user contexts) sit behind gates.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the east edge at mid-height (x = 4309.44 um, y = 538.7 um) and must reach sinks
over the whole 4289 x 1055 um core. It has about 16,000 register sinks (6,981 free-running and 9,035 behind
the 289 clock gates, counted on the placed database of run R2) and the nine SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Structure
     - Derivation
   * - Trunk
     - The pin's wire to the two roots (gates and SRAMs, free registers) at the sinks' centroids,
       buffered with ``sg13g2_buf_16`` by the tree builder's clock-net repair
     - About 1.3 mm from the east pin to the roots, common to every sink, so it costs no skew. A trunk of
       five ``sg13g2_buf_16`` every 257 um ending between the two roots left 0.39 pF on its last stage
       and raised the arrivals by 0.6 ns (trial on run R2's placement), so the repair's buffering stays.
   * - Distribution
     - H-tree from the root, repeaters every 250 um, ``sg13g2_buf_4`` to ``sg13g2_buf_16``
     - At the slow corner a ``sg13g2_buf_16`` drives 250 um of Metal3 or Metal4 (about 45 fF with the
       next input) in 0.12 to 0.15 ns. At 100 um spacing the same span took 2.5 times the stages at
       0.11 ns each, 20 to 21 levels in all (run R2).
   * - Clock gates
     - On the upper tree, each gate's registers on a subtree of their own
     - The gates are the upper tree's sinks. Their arrival is balanced against the free registers by the
       tree builder's delay buffers at the register tree's root.
   * - Gate placement
     - Each gate beside the registers it drives
     - The gate's output net pulls it to its registers' centroid in global placement.
   * - Leaves
     - Clusters of at most 8 sinks within 100 um
     - Liberty's fanout limit of 8 binds the tree's nets too. Where the builder leaves one buffer over more
       than 8 sinks under a gate (run R6: 16 and 32 sinks under the despreader's and chip buffer's gates),
       the tree stage splits the sinks by location: two groups take a copy of the buffer beside it; more
       groups take one copy each, all driven by the original buffer, so that the gate drives one input.

Targets at the slow corner (1.08 V, 125 C), on the final layout with extracted parasitics:

- Insertion delay from the ``clk_core`` pin to any register or SRAM clock pin: at most 4.2 ns. Trials on
  run R2's placement gave 3.2 to 4.1 ns with this structure, against 3.9 to 4.9 ns with R2's tree.
- Skew within ``clk_core`` (latest minus earliest arrival over all its sinks): at most 1.0 ns. The port
  registers stay within 0.3 ns of the mean arrival, which the port budgets count from (0.5 ns with the
  SRAMs).
- Clock slew at every pin of the tree: at most 0.3 ns.

Only the uncommon part of two sinks' clock paths costs setup slack, at 10% of its length (5% OCV on
launch and capture). Sinks under one leaf cluster or one clock gate share all but the last one or two
levels.

``clk_cfg`` enters beside ``clk_core`` and clocks only ``cfg_if`` and its synchronisers: 83 sinks, whose
register-port input registers lie over the register file, up to 2.3 mm apart (run R8). The same three
targets hold for it. The tree builder's leaves there span up to 2.3 mm, so the second ECO round gives each
leaf over 500 um one ``sg13g2_buf_4`` per pair of sinks within 150 um, and feeds a buffer more than 400 um
from the leaf's driver through ``sg13g2_buf_8`` repeaters at most 400 um apart (run R8's 0.312 ns at the
far buffers' inputs came from one driver over 2.2 mm of leaf). A clock port whose net reaches a load over
200 um away drives it through an ``sg13g2_buf_16`` beside the port, with further ``sg13g2_buf_16`` repeaters
at most 600 um apart (fourth ECO round): the tree builder places ``clk_cfg``'s root buffer beside its sinks,
1,006 um of wire from the port, which the constraints drive through ``sg13g2_buf_4``. Run R13: insertion
1.219 to 1.590 ns, skew 0.372 ns, slew 0.176 ns at slow.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``stc``
     - Top level: ports, reset synchronisers, unit instances
   * - ``cfg_if``
     - 4-phase register port in ``clk_cfg``, request and acknowledge synchronisers
   * - ``regs``
     - Register file in ``clk_core``: shadow and in-force copies, status, counters, debug access
   * - ``sched``
     - Chip and frame counters, lock, strobe check, slot plan, pilots, training, interlock, initialisation and halt sequencing
   * - ``chip_buf``
     - Chip input register at the south pins, 1P 256x64 SRAM, read-data capture
   * - ``code_fifo``
     - 4-word code FIFO at the west pins, owed-word counter
   * - ``despread``
     - Accumulates 16 chips of one entry with its code word, four antennas
   * - ``lane``
     - x ``NUM_LANES``: ``cmac``, ``rot``, two factor banks and their port arbiter
   * - ``cmac``
     - Pipelined complex MAC: y, a, the error and the weight update
   * - ``rot``
     - Rotation engine: CORDIC pair, user contexts, reciprocal
   * - ``sym_out``
     - Merges the lanes into a 16-entry FIFO at the north pins

SRAMs, clock gates and synchronisers sit behind wrappers: ``sram_1p_256x64``, ``sram_2p_256x32``,
``clock_gate``, ``sync_2ff``, ``reset_sync``. Each SRAM wrapper ties ``*_DLY`` to 1, the BIST inputs
inactive (``*_BIST_EN`` = 0) and the bit masks to all ones.

Chip period plan
----------------

Clock *t* of a chip period counts from the sampling edge of its chip (*t* = 0 is the first clock after the
edge at which ``chip_data`` was captured in the input register).

.. list-table::
   :header-rows: 1

   * - Clock *t*
     - Chip-buffer access
   * - 0
     - Write of the chip just captured, at address *n* mod 256
   * - 1 to 16
     - Burst of entry 2c: 16 reads
   * - 17 to 32
     - Burst of entry 2c + 1: 16 reads
   * - 33 to 35
     - Spare: debug access

- Burst base of entry *e* in frame *F*: (16 (*F* - 15) + *d*\ :sub:`e`) mod 256, which is
  (16 (*F* mod 16) + 16 + *d*\ :sub:`e`) mod 256. Read *j* (0 to 15) is at base + *j* mod 256.
- With a lag of exactly 15 frames, a delay of 0 reads a window last written 240 chips ago and a delay of
  224 reads one ending on the last chip of frame *F* - 1. Both ends are inside the 256-chip buffer with no
  chip to spare; a delay above 224 is refused.
- The chip counter is the only counter of chip time. It lives in ``sched`` and gives the write address and
  every burst base. ``chip_buf`` has no counter of its own.
- While halted and during the 15 frames of refill after a resume, no chip is written before the resume
  boundary, and no burst is read; the chip counter and the frame counter keep counting.

Despreading
-----------

For entry *e* = 2c + f of frame *F*, ``despread`` forms for each antenna *a*:

  u = sum over j = 0..15 of r\ :sub:`j` conj(c\ :sub:`j`)

with r the chip sample of antenna *a* (8-bit I and Q) and c the code chip. Per component:
u\ :sub:`I` = sum (r\ :sub:`I` c\ :sub:`I` + r\ :sub:`Q` c\ :sub:`Q`),
u\ :sub:`Q` = sum (r\ :sub:`Q` c\ :sub:`I` - r\ :sub:`I` c\ :sub:`Q`). The sums are exact in 16 bits (at most
4096 in magnitude). Tap *k* (1 to 8) of user *c* is finger f = (k - 1) div 4, antenna a = (k - 1) mod 4.
The user's 8-tap vector goes to lane c mod 2, local user *v* = c div 2, at the end of chip period *c*:
each lane receives one vector every 72 clocks.

Numeric formats
---------------

All values are two's complement. Complex values are stored as {re[15:0], im[15:0]} in a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - LSB
     - Range
   * - Tap u
     - 16
     - 2^-12
     - despread sum (at most 1.0 in magnitude)
   * - y, a, d, xi, rho
     - 16
     - 2^-12
     - -8 to 8 (y format); d = +-0.5 +-0.5j
   * - Factor S, H
     - 16
     - 2^-10
     - -32 to 32 (factor format)
   * - Weight v
     - 16
     - 2^-10
     - -32 to 32
   * - Reciprocal r
     - 16
     - 2^-15
     - 0 to 1 - 2^-15
   * - Angle
     - 16
     - 2^-16 x 2pi
     - -pi to pi

Rounding and saturation:

- rnd\ :sub:`s`\ (x) = (x + 2^(s-1) - [x < 0]) >>> s: round to nearest, ties away from zero, where >>> is the
  arithmetic right shift (floor).
- sat16(x) clamps to -32768 .. 32767.
- Sums of products are exact; each result is rounded once, then saturated.

The formats cover despread taps of rms 0.01 to 0.1 per component, the operating range of the front end's
gain control. The C model's double-precision reference shows the fixed-point update converging over that
range.

Inverse-QR RLS update
---------------------

The macro stores, for each user, the pre-scaled factor S = lambda^-1/2 P^H/2 (upper-triangular, S\ :sub:`ik`
for i <= k) and the weights v. P is the inverse correlation matrix of the taps, lambda = 1 - 2^-k the
forgetting factor. The combiner output is y = sum v\ :sub:`k` u\ :sub:`k` with no conjugate (v is the conjugate
of the textbook w). Storing S pre-scaled applies lambda^-1/2 to every factor entry of the pre-array, as
inverse-QR RLS needs, with one constant per *k* in the gain multiply of the rotation outputs.

For one user and one symbol:

1. MAC (``cmac``), per component exact, then rnd\ :sub:`10` and sat16:

   - y = sum over k = 1..8 of v\ :sub:`k` u\ :sub:`k`
   - a\ :sub:`i` = sum over k = i..8 of S\ :sub:`ik` u\ :sub:`k`, for i = 1..8
   - d = pilot value at a pilot position, else the decision on y
   - xi = sat16(d - y) per component

2. Angles (``rot``, vectoring): for i = 1..8, (\|a\ :sub:`i`\ \|, phi\ :sub:`i`) = V(a\ :sub:`i`).

3. Gain column: H = 0 (8 complex, factor format), x0 = 1.0 (4096, y format).

4. For i = 8 down to 1 (this order keeps the factor triangular):

   - (rho, bits\ :sub:`i`) = V(x0, \|a\ :sub:`i`\ \|): vectoring; rho in y format; bits\ :sub:`i` are the 16
     direction bits. x0 = rho.
   - For k = i..8, with H in the phase frame of phi\ :sub:`i`, a real rotation by the replayed bits on the
     pairs (H\ :sub:`k`, S\ :sub:`ik`), on real parts (CORDIC A) and imaginary parts (CORDIC B):
     H\ :sub:`k` = G(x), S\ :sub:`ik` = G\ :sub:`k`\ (y). The new S\ :sub:`ik` is written back.
   - If i > 1: for k = i..8, phase move H\ :sub:`k` by Delta = phi\ :sub:`i-1` - phi\ :sub:`i` (rotation
     mode), H\ :sub:`k` = (G(x), G(y)).

5. Scalar: r = min(32767, floor(2^27 / max(x0, 4096))); q = sat16(rnd\ :sub:`15`\ (xi r)) per component;
   s = phase move of q by -phi\ :sub:`1`, (G(x), G(y)).

6. Weights (``cmac``): for k = 1..8, per component exact, then rnd\ :sub:`12`:
   delta = H\ :sub:`k` s; v\ :sub:`k` = sat16(v\ :sub:`k` + delta).

After step 4, H is in the frame of phi\ :sub:`1`, so the phase move in step 5 returns the gain to the
frame of the weights before the update (review finding DR-1).
Without the update (erasure, training on a data symbol) steps 2 to 6 are skipped and S and v are unchanged.

CORDIC
~~~~~~

Each CORDIC takes x and y as 16-bit values shifted left by 2 into 20 bits, and an angle z. Iteration
j = 0..15 with direction d\ :sub:`j` = +-1:

- x = x - d\ :sub:`j` (y >>> j); y = y + d\ :sub:`j` (x >>> j), both from the old values;
  z = z - d\ :sub:`j` atan\ :sub:`j` (16 bits, wrapping).
- atan\ :sub:`j` = round(atan(2^-j) 2^16 / 2pi): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3,
  1, 1, 0.
- Vectoring V: d\ :sub:`j` = +1 if y < 0, else -1. Input with x < 0 is negated (x, y) first with
  z = 0x8000, else z = 0. The angle out is z after iteration 15. The direction bits (1 for d = +1) are kept
  for replay.
- Rotation by an angle A: d\ :sub:`j` = +1 if z >= 0, else -1, starting from z = A. If A[15] differs from
  A[14] (\|A\| above pi/2), (x, y) are negated first and A[15] is inverted.
- Replay: d\ :sub:`j` taken from stored direction bits.
- Gain removal: G(x) = sat16(rnd\ :sub:`18`\ (x C)) with C = 39797 = round(2^16 / K),
  K = 1.6467602578654548 (16 iterations). G\ :sub:`k` uses C\ :sub:`k` = round(2^16 lambda^-1/2 / K):
  41102, 40434, 40112, 39953, 39875 for k = 4 to 8.
- The 20-bit width never overflows: inputs are below 2^17 in magnitude and grow by at most 1.414 K.

Factor banks and port plan
--------------------------

Each lane has two 2-port 256x32 SRAMs (banks 0 and 1). Entry *e* (0 to 43) of local user *v* (0 to 7) is in
bank *e* mod 2 at address 22 *v* + *e* div 2; words 176 to 255 are free.

- Factor entry S\ :sub:`ik`: e = (number of entries in rows 1 to i - 1) + (k - i). Rows start at
  e = 0, 8, 15, 21, 26, 30, 33, 35.
- Weight v\ :sub:`k`: e = 35 + k.
- Each row, and the weights, are consecutive entries, so every access stream alternates banks.

Ports: each bank has ports A and B, each able to read or write.

- Rotation reads use port A of the entry's bank, in the cycle the rotation engine chooses; they never
  stall.
- Rotation write-backs use port B of the entry's bank, exactly 15 clocks after the read; they never stall.
- MAC reads, weight writes, initialisation writes and debug accesses take port A of their bank if it is
  free, else port B if free, else they wait a cycle.
- No word is ever accessed on both ports of a bank in one cycle (the macro has no conflict handling).
  ``lane`` carries a simulation assertion of this rule, the testbench checks it at the macro pins in RTL
  and netlist runs, and the interlock guarantees it (a user's MAC never starts before its previous write-back is complete, and a
  user's rotation reads start only after its MAC reads).

Rotation loop
~~~~~~~~~~~~~

The loop runs from the factor-bank read to the write-back of the same word. The requirements limit it to
22 core clocks; it is 15, counted in clock edges from the SRAM's read edge to its write edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - SRAM read (address and enables registered at the pins)
   * - 1
     - DOUT captured at the SRAM edge
   * - 2
     - Transport to the engine
   * - 3-10
     - CORDIC, 8 stages of 2 iterations
   * - 11
     - Gain multiply, first stage
   * - 12
     - Gain multiply, second stage
   * - 13
     - Round and saturate
   * - 14
     - Write data and address registered at the SRAM pins
   * - 15
     - SRAM write

A read and a write issued together fall in different banks when their entries differ by an odd count, as
consecutive entries do (15 is odd). ``LOOP_LAT`` measures the loop in hardware: each lane times a factor
read on port A to the write of the same bank and address on port B.

Rotation engine
~~~~~~~~~~~~~~~

- Two CORDICs, A and B, each with a vectoring, rotation and replay direction source and an angle path.
- Up to 6 user contexts per lane. A context holds H (8 complex), phi\ :sub:`1..8`, \|a\ :sub:`1..8`\ \|, x0, the
  current step's direction bits, xi, *k* and the local user index.
- Operations: V (one CORDIC), pair rotation R (both CORDICs in lock-step, one factor entry a clock), phase
  move M and the scalar move (one CORDIC each, two a clock).
- Each clock the oldest context with a ready operation gets the CORDICs; a free CORDIC goes to the next.
- A reciprocal unit computes r once per user (restoring division, 17 clocks).
- Work per lane and frame: 288 pair rotations, 232 single moves, 128 vectorings; about 61 of 72 clocks per
  user at most, 85%.

Scheduler
---------

- Lock: the first strobe after reset sets chip 0 of frame 0.
- Frame boundary: the chip period 0 sampling edge. Shadow copies, halt and resume take effect there.
- Slot table in force: entry *e* enable and delay.
- Per user, latched at its first burst in frame *F* (chip period *u*): *k*, pilot flag and value, training
  state, permission (running, both entries enabled, both words present, interlock clear, no
  re-initialisation). The vector carries them to ``cmac`` and ``rot``.
- Interlock: a user is busy from the start of its MAC to its last weight write. A vector that arrives for a
  busy user becomes an erasure and sets ``INTERLOCK_MISS``.
- Initialisation: each user is initialised in its own slot (chip period *u*) of frame 0 after the lock, and
  of frame *R* after a resume. A re-initialisation runs in the user's slot of the next frame. ``cmac`` takes
  ``init_diag`` into its vector register with the initialisation vector, at the end of the user's chip
  period (the value of clock 35), and writes S = INIT_DIAG x I and v = 0 (44 writes) in place of the MAC. The interlock counts it as the user's update.
- Training: a per-user count of pilot updates since initialisation, compared with ``TRAIN``.

Lane interface
--------------

``sched`` and ``despread`` hand each user's vector to its lane at the end of the user's chip period.
All signals are ``clk_core``; ``vec_valid`` is a one-clock pulse, at most one every 72 clocks per lane.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``vec_valid``
     - in
     - 1
     - A vector (or an erasure or an initialisation) for ``vec_user``
   * - ``vec_user``
     - in
     - 3
     - Local user *v* = u div 2
   * - ``vec_taps``
     - in
     - 256
     - u\ :sub:`1..8`, tap *k* in bits [32k-1:32k-32], {re, im}
   * - ``vec_mac``
     - in
     - 1
     - 1: run the MAC; 0: no MAC, the symbol is an erasure
   * - ``vec_emit``
     - in
     - 1
     - 1: output y; 0: output an erasure (training)
   * - ``vec_update``
     - in
     - 1
     - 1: update S and v after the MAC
   * - ``vec_init``
     - in
     - 1
     - 1: initialise the user (S = INIT_DIAG x I, v = 0) in place of the MAC
   * - ``vec_pilot``
     - in
     - 1
     - 1: d is the pilot value; 0: d is the decision on y
   * - ``vec_pilot_value``
     - in
     - 2
     - {bI, bQ} of the pilot
   * - ``vec_k``
     - in
     - 4
     - Forgetting exponent, 4 to 8
   * - ``init_diag``
     - in
     - 16
     - Initial diagonal, factor format; the live ``INIT_DIAG``, taken with each vector
   * - ``sym_valid``
     - out
     - 1
     - One-clock pulse: a symbol for ``sym_user``
   * - ``sym_data``
     - out
     - 32
     - y, or 0 for an erasure
   * - ``sym_user``
     - out
     - 3
     - Local user
   * - ``user_busy``
     - out
     - 8
     - User *v* has an update or initialisation in flight
   * - ``dbg_*``
     - both
     - \ 
     - Debug access to the lane's banks (req, we, bank, addr, wdata, ack, rdata); only while idle
   * - ``lane_idle``
     - out
     - 1
     - No update, initialisation or debug access in flight
   * - ``loop_lat_last``
     - out
     - 8
     - Last measured rotation loop latency, clocks
   * - ``loop_lat_max``
     - out
     - 8
     - Largest since reset

- The lane emits exactly one symbol for every vector, within 120 clocks of ``vec_valid`` and at a latency
  that varies by less than 36 clocks, so symbols of consecutive users leave in order.
- ``user_busy`` rises in the clock after ``vec_valid`` with ``vec_mac`` and ``vec_update``, or with
  ``vec_init``, and falls after the user's last factor and weight write.
- Weight writes never wait: a weight read is held at issue when the rotation read history says that ``rot``
  will write back on port B of that bank in the clock where the weight write would land.
- Priority in ``cmac``: output terms, then weight updates, then triangular terms; the weight updates yield
  to the triangular terms once a vector is 12 clocks late. A new update vector starts only after the
  previous job has been taken by ``rot``.
- A vector with no MAC gives its erasure 17 clocks after ``vec_valid``, the latency of a symbol formed
  without stalls. ``cmac`` asserts that every vector issues its last term within 69 clocks.
- ``dbg_rdata`` is valid in the clock of ``dbg_ack``.
- Measured in the lane unit test: symbol latency 17 to 20 clocks; ``user_busy`` at most 430 clocks, which
  leaves at least 145 clocks before the user's next vector; loop latency 15.

Rotation engine interface
-------------------------

``rot`` exchanges jobs with ``cmac`` and accesses the banks through the lane's port arbiter.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``job_valid``
     - in
     - 1
     - Update job from ``cmac`` (valid/ready)
   * - ``job_ready``
     - out
     - 1
     - A context is free
   * - ``job_user``
     - in
     - 3
     - Local user
   * - ``job_k``
     - in
     - 4
     - 4 to 8
   * - ``job_a``
     - in
     - 256
     - a\ :sub:`1..8`, y format, a\ :sub:`i` in bits [32i-1:32i-32]
   * - ``job_xi``
     - in
     - 32
     - xi, y format
   * - ``rd_valid``
     - out
     - 1
     - Registered: read of bank ``rd_bank`` port A at ``rd_addr`` this clock
   * - ``rd_bank``
     - out
     - 1
     - \ 
   * - ``rd_addr``
     - out
     - 8
     - \ 
   * - ``rd_data``
     - in
     - 32
     - Word read by the request of two clocks before, from the capture register at the bank
   * - ``wr_valid``
     - out
     - 1
     - Registered: write of bank ``wr_bank`` port B this clock, exactly 15 clocks after the matching ``rd_valid``
   * - ``wr_bank``
     - out
     - 1
     - \ 
   * - ``wr_addr``
     - out
     - 8
     - \ 
   * - ``wr_data``
     - out
     - 32
     - New S\ :sub:`ik`, factor format
   * - ``upd_valid``
     - out
     - 1
     - Weight-update job to ``cmac`` (valid/ready)
   * - ``upd_ready``
     - in
     - 1
     - \ 
   * - ``upd_user``
     - out
     - 3
     - \ 
   * - ``upd_h``
     - out
     - 256
     - H\ :sub:`1..8` in the frame of phi\ :sub:`1`, factor format
   * - ``upd_s``
     - out
     - 32
     - s, y format
   * - ``rot_idle``
     - out
     - 1
     - No context in use

- ``rd_*`` and ``wr_*`` come straight from flip-flops, so the address and data are registered at the SRAM pins.
- A context is released when its weight-update job is taken.
- ``job_ready`` is registered: a context is free and the a-staging register is free. The staging register
  holds a\ :sub:`1..8` until the eight angle vectorings have been issued.
- ``rot`` holds ``upd_*`` stable while ``upd_valid`` is 1; ``cmac`` raises ``upd_ready`` when it has taken the
  last H\ :sub:`k`.
- ``rot`` has a ``scan_en`` input for its clock gates.
- Scheduling rules that keep the data safe: V(x0, \\|a\ :sub:`i`\ \|) runs on CORDIC A only; CORDIC A moves the
  odd entries and CORDIC B the even ones; the V of the next row waits until every R of the current row has
  issued; R on k = i waits until every M of the row above has issued, and for i > 1 also until V(a\ :sub:`i-1`) has returned phi\ :sub:`i-1` (a young context's angle vectorings can lag about 30 clocks under oldest-first arbitration); the reciprocal is taken before the
  update job is offered.
- Measured in the unit test at the design rate: job latency 259 clocks alone, 311 mean, 327 worst;
  at most 5 contexts in use; saturated throughput one job every 63.6 clocks against the 72 needed.

Front-end details
-----------------

- ``sym_out`` drops the symbols of initialisation vectors in the refill frames, so that nothing leaves
  before frame 15; it keeps a per-user erasure flag, from which ``ERASE_COUNT`` counts (a true zero soft
  symbol is not an erasure).
- The interlock is sampled at the hand-off (clock 33 of the user's chip period).
- A code word that arrives in the clock of an underrun counts as the late word and is discarded.
- While halted, memory selects 5 to 7 (3 to 7 with one lane) are acknowledged at once, return 0 and set no
  flag.
- ``HALTED`` sets 8 clocks after every lane is idle. A re-initialisation of user *u* requested while halted
  in frame *F* clears ``HALTED`` when the user's initialisation vector is handed off in frame *F* + 1, and
  ``HALTED`` sets again 8 clocks after every lane is idle.
- With ``NUM_LANES`` = 1 only the even users are served (72 clocks between vectors); this setting is for
  trial synthesis only.

Soft-symbol output
------------------

``cmac`` hands y (or an erasure) with its user tag to ``sym_out`` right after the MAC. With ``sym_ready``
held at 1 and every entry enabled, a symbol leaves 21 to 23 clocks after its hand-off, as the lane's latency
varies with its use of the factor-bank ports. ``sym_out`` therefore sees one symbol every 36 clocks on
average, never two in one clock, and two consecutive symbols at least 34 clocks apart (34 to 38; 70 to 74
with one lane). ``sym_valid`` and ``sym_data`` come from the output register; ``sym_ready`` only loads it.

Cell count
----------

The plan estimated 40,000 cells. The first synthesis of the full design, with both lanes, settles the
count per unit below (Yosys 0.69 ``synth`` and ``abc`` on the IHP slow library, hierarchy kept, before scan
and buffering; two lanes at commit e58fe5a). Cells per lane are for one lane.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesised
     - Note
   * - front end
     - 6,000
     - 7,500
     - regs 2,130, sym_out 1,650, despread 1,500, sched 1,410
   * - cmac
     - 5,500
     - 7,770
     - per lane, with the Booth multiplier (4,510)
   * - rot
     - 11,500
     - 24,860
     - per lane: contexts 8,030, CORDIC pair 10,750, gain 5,260, reciprocal 740
   * - bank ports
     - (in lane)
     - 840
     - per lane
   * - lane
     - 17,000
     - 33,500
     - per lane
   * - stc
     - 40,000
     - 74,460
     - two lanes; one lane gives 40,600 but half the throughput

- ``NUM_LANES`` = 2 is the only setting that meets the throughput (one lane serves 8 users), so it stays 2.
- The requirements' size, about 32,000 standard cells (at most 48,000 by sign-off's ratio of 1.5), is
  missed. Run R12's synthesised netlist holds 242,530 cells, 7.6 times the figure; 115,795 of them are logic
  cells, 3.6 times, the rest buffers and ties. Two lanes are needed for the throughput, and each lane's
  rotation engine alone holds 24,860 cells (six user contexts of 20-bit state, two CORDICs of 8 double
  stages, four gain multipliers), with the MAC's multiplier next.
- The ORFS synthesis (``ABC_AREA`` = 1) maps the same RTL to about 92,000 cells once its buffers are
  removed.

Metal fill
----------

The macro carries its own fill: its abstract blocks Metal1 to TopMetal1 over the whole outline, so the top
level cannot fill it. TopMetal2 belongs to the top level and holds no shape of the macro.

- Stage: ``make fill`` (flow/fill.tcl) after the final stage: OpenROAD's ``density_fill`` on Metal1 to
  Metal5 and TopMetal1, written into the database (``filled.odb``) and streamed to datatype 22 of each layer
  (``filled.gds``). Sign-off's drc, lvs and routing checks and ``make views`` read the filled layout.
- Activ and GatPoly meet their density rules without fill (35.71% and 18.21%, trial D1) and get none.
- Shapes: rectangles of 1 to 5 um in 0.25 um steps on Metal1 to Metal5, 0.42 um from other metal and from
  each other (0.6 um from metal on Metal5); 5 to 10 um on TopMetal1, 3 um from the straps and each other;
  at least 1 um inside the outline (3 um on TopMetal1).
- Keep-outs on top of that spacing: clock-tree nets 0.5 um beside their wires; signal nets under 0.15 ns
  of setup slack at slow 2.5 um beside and 1.5 um over and under; signal nets under 0.45 ns 0.5 um beside
  and 0.2 um over and under.

What extraction sees of the fill:

- Sign-off's extraction (OpenRCX with the kit's rules) reads no fill: the filled database extracts to the
  same SPEF as the unfilled one, byte for byte but its date (trial F1). The Liberty models, the SPEF views
  and every sign-off timing figure are of the layout without fill.
- ``make fill-timing`` bounds the fill's effect: every fill shape extracted as grounded metal (floating
  fill couples less, through its own capacitance in series), both modes at slow and fast, and the clock
  trees with it. It fails where setup at slow or hold at fast goes negative, or a clock-tree figure at slow
  exceeds the targets in Clock tree. ``make signoff`` runs it.
- Trial F1 on run R10's final database: fill at the kit's minimum spacing from every wire raised the
  extracted capacitance by 12.1% in all (median net 9.9%, one net in a hundred over 48%) and took the worst
  setup slack at slow from +0.03 ns to -0.20 ns; with the keep-outs above, +0.01 ns. Hold at fast stayed
  +0.05 ns in every trial.
- The keep-outs leave the critical nets up to about 0.02 ns of setup at slow to the fill, so the fourth ECO
  round repairs setup to a margin of 0.06 ns in its own view. Run R13: +0.033 ns without the fill,
  +0.020 ns with it extracted as grounded metal.

Verification
------------

- The C model (model/) is the reference: bit-exact fixed point, with a double-precision reference of the
  same update. It reads a case (chips, code words, events) and writes the expected symbols.
- The testbench (tb/) drives the ports from a case in tests/cases/, compares every symbol and tag with
  the model's, and checks the status and counters. It times every rotation write-back at the factor-bank
  SRAM pins from the read of the same word (15 clocks specified, 22 the limit), in RTL and gate-level runs,
  and checks ``LOOP_LAT`` against those figures. Its SRAM models also check that no word is accessed on
  both ports in one clock, that each debug access while halted reaches its SRAM exactly once, and that
  weight updates yield to triangular terms only once a vector is 12 clocks late.
- The bench times ``HALTED`` against the same pins. Each ``STATUS`` read is placed at the ``clk_core`` edge
  that takes its value (the 4th after the ``clk_cfg`` edge that samples ``cfg_req``). The first read of a halt
  that shows ``HALTED`` must come at least 9 clocks after the lanes' last factor-bank access (a lane is
  idle from the clock after its last access, and ``HALTED`` sets 8 clocks after that), and no lane accesses
  its banks from then until a resume or a re-initialisation is written; debug accesses aside. A poll for
  ``HALTED`` raises its request in the first clock with no factor-bank access after one with an access, so
  that its read falls 6 to 8 clocks after the last access. The halt run also polls in its one-frame halt,
  where the last vector before the boundary is a MAC with no update.
- Case files, in tests/cases/NAME/, written by the model's generator:

  - ``chips.hex``: one 64-bit chip word a line, from chip 0 (the lock chip).
  - ``codes.hex``: one 32-bit code word a line, 32 a frame from frame 15 in entry order.
  - ``events.txt``: one event a line, in frame order (see below).
  - ``expected.txt``: one line a symbol, ``F u DATA`` (despread frame, user, sym_data in hex), in output
    order; a line that ends in `` ?`` may be missing, as it falls in a ``ready_low`` window where the output
    FIFO can overflow. Then ``status HEX`` with the sticky bits expected at the end (bits 0 to 5),
    ``symbols N`` and ``erasures N`` (counts at the port, with no ``?`` line dropped).

- Events (frames count from the lock):

  - ``frames N``: run N frames.
  - ``reg F ADDR VALUE``: write register ADDR in frame F, starting after chip 16F + 1 and acknowledged
    before chip 16F + 12.
  - ``strobe_missing N``: no strobe at chip N (chip_data is still presented at that edge).
  - ``strobe_early N D``: an extra strobe D clocks before chip N.
  - ``code_late F E``: the word for entry E of frame F is withheld until chip period E div 2 has ended; the
    words behind it follow in order, so entries up to 2 (E div 2) + 2 underrun too.
  - ``code_silent F E N``: the words from entry E of frame F on are withheld until the edge after the
    sampling edge of the N-th silent entry, so N words are owed before a word arrives; the backlog then
    transfers one word an edge, and every entry that its word does not reach by the entry's sampling edge
    underruns too (run ``debt``: 256 + 14 and 300 + 17 underruns).
  - ``reg_at F C D ADDR VALUE``: write register ADDR so that the write takes effect at the ``clk_core`` edge
    D clocks after the sampling edge of chip 16F + C (C 1 to 15, D 0 to 35), or up to 2 edges later, as
    ``clk_cfg`` edges allow; the bench prints the edge and stops if it cannot reach it. The model refuses a
    timed ``INIT_DIAG`` write within 4 clocks of an initialisation's hand-off.
  - ``diag_read F U``: in frame F, once ``HALTED`` is set, read user U's factor diagonal (entries 0, 8, 15,
    21, 26, 30, 33 and 35) through ``DBG_ADDR`` and ``DBG_DATA``; ``expected.txt`` gives each word as a line
    ``diag F U E DATA``.
  - ``halt_before_lock``: ``CTRL.HALT`` written 1 after reset and before the first strobe.
  - ``ready_low F0 F1``: ``sym_ready`` = 0 from the start of frame F0 to the start of frame F1.
  - ``halt F`` and ``resume F``: ``CTRL.HALT`` written 1 or 0 in frame F.
  - ``debug_test F``: in frame F (after ``HALTED``), a memory test of every word of every SRAM through the
    register port: write and read back every word with a pattern, then read address 0 and each single
    address bit again (an address-decoder check); it must end within 256 frames. One register access takes
    11 to 12 ``clk_cfg`` cycles (about 230 ns), so a full march (about 10,000 accesses, 590 frames) does not fit
    and is run only where a case leaves the frames for it.
  - ``reg F ADDR VALUE`` gives F in decimal and ADDR and VALUE in hexadecimal without a prefix. At most 8
    register accesses a frame. A ``ready_low`` window is at least 2 frames long.
  - The plusarg ``+then=CASE`` runs a second case after the first, behind a reset of 100 ns (sign-off runs
    ``debt`` and ``initdiag`` as one run, as it takes at most 12).
  - Generated case files begin with a line ``// generated by python3 model/gen_cases.py NAME; do not edit``.
