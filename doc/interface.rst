Interface of the stc macro
==========================

The stc macro is the space-time MMSE combiner of one sector of a CDMA base-station receiver.
It takes 3.84 Mcps chip samples of four antennas, despreads two fingers of each of 16 users at
spreading factor 16, combines the eight taps of each user with weights adapted by inverse-QR RLS,
and delivers one soft QPSK symbol of every user in every symbol period.
This document gives what is seen at the ports and registers, fully enough to verify the macro
from it. The internal design is in the stc specification.

Ports
-----

Every input is captured in a register inside the macro, and every output comes from a register.
No combinational path joins two ports.

========================  =====  ======  ==========  ======  ========================================
Port                      Dir    Width   Clock       Edge    Function
========================  =====  ======  ==========  ======  ========================================
``clk_core``              in     1       (clock)     east    Core clock, 138.24 MHz (7.234 ns)
``clk_cfg``               in     1       (clock)     east    Register-port clock, 50 MHz, asynchronous
``rst_n``                 in     1       async       east    Reset of both domains, active low
``chip_data``             in     64      clk_core    south   Chip samples of four antennas
``chip_strobe``           in     1       clk_core    south   Marks a new chip, every 36 clocks
``code_data``             in     32      clk_core    west    Code word of one user-finger symbol
``code_valid``            in     1       clk_core    west    Code word valid
``code_ready``            out    1       clk_core    west    Code FIFO can take a word
``sym_data``              out    32      clk_core    north   Soft symbol {I[15:0], Q[15:0]}
``sym_user``              out    4       clk_core    north   User of the soft symbol, 0 to 15
``sym_valid``             out    1       clk_core    north   Soft symbol valid
``sym_ready``             in     1       clk_core    north   Decoder takes the soft symbol
``cfg_req``               in     1       clk_cfg     east    Register request (4-phase)
``cfg_we``                in     1       clk_cfg     east    1 = write, 0 = read
``cfg_addr``              in     8       clk_cfg     east    Register word address
``cfg_wdata``             in     32      clk_cfg     east    Write data
``cfg_ack``               out    1       clk_cfg     east    Register acknowledge
``cfg_rdata``             out    32      clk_cfg     east    Read data, valid while ``cfg_ack`` is 1
``scan_en``               in     1       shift       east    Scan shift enable and clock-gate test enable
``test_mode``             in     1       shift       east    Bypasses the reset synchronisers
``scan_in``               in     8       shift       east    Scan chain inputs
``scan_out``              out    8       shift       east    Scan chain outputs
========================  =====  ======  ==========  ======  ========================================

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.

Chip samples
~~~~~~~~~~~~

``chip_data`` holds antenna *a* (0 to 3) in bits [16a+15:16a], with I in the upper byte and Q in the
lower byte, each 8-bit two's complement.
``chip_data`` is sampled at the rising edge of ``clk_core`` at which ``chip_strobe`` is 1.

- The first such edge after reset locks the chip counter: that chip is chip 0, the first chip of frame 0.
- From then on a chip is expected every 36 clocks. ``chip_data`` is sampled at each expected edge,
  whether ``chip_strobe`` is 1 or not.
- ``chip_strobe`` = 0 at an expected edge, or 1 at any other edge, sets ``STATUS.STROBE_ERR``.
  The chip counter keeps its phase.
- Chip *n* belongs to frame *n* div 16, chip period *n* mod 16.

Code words
~~~~~~~~~~

One 32-bit code word is taken for each slot-table entry in every frame, starting in frame 15.
A word transfers at a rising edge of ``clk_core`` where ``code_valid`` and ``code_ready`` are both 1.
Words enter a 4-word FIFO.

- Chip *j* (0 to 15) of the word is bits [2j+1:2j] = {bI, bQ}. The code chip is
  c = (1 - 2 bI) + j (1 - 2 bQ).
- Entry *e* of frame *F* takes the oldest word in the FIFO at the start of its burst
  (chip period *e* div 2 of frame *F*, clock 1 for an even entry, clock 17 for an odd one, counted from the
  chip's sampling edge). A word that transfers at or before the sampling edge of the entry's chip (16 clocks
  after it for an odd entry) is taken by that entry.
- Every entry takes a word in every frame from frame 15 on, enabled or not, halted or not. The code
  generator sends exactly 32 words a frame, in entry order 0 to 31.
- An empty FIFO at an entry's burst is an underrun: ``STATUS.CODE_UNDERRUN`` sets, the entry counts as
  missing, and one word is owed. While words are owed, each arriving word is discarded and the debt falls by
  one. The debt is counted up to 2^38 - 1 words, the words of 2^33 silent frames (FRAME's range is 2^32
  frames); every owed word is discarded, and the words are aligned again from the frame after the late
  words end.
- ``code_ready`` is 0 while the macro is in reset.

Soft symbols
~~~~~~~~~~~~

A symbol transfers at a rising edge of ``clk_core`` where ``sym_valid`` and ``sym_ready`` are both 1.
``sym_data`` and ``sym_user`` hold while ``sym_valid`` = 1 and ``sym_ready`` = 0.

- ``sym_data`` = {I, Q}, each 16-bit two's complement with 12 fraction bits (the y format of the
  specification). An erasure is ``sym_data`` = 0 with its user's tag.
- In each frame *F* from 15 on, while running, every user produces exactly one symbol: the soft symbol of
  its symbol *F* - 15, or an erasure. Symbols leave in user order 0 to 15 within the frame.
- Up to 17 symbols wait, 16 in the FIFO and one in the output register. A symbol arriving while the FIFO
  is full is dropped and sets ``STATUS.SYM_OVERFLOW``.
- ``sym_valid`` is 0 while the macro is in reset.

A user's symbol is an erasure, with no weight update, when any of these hold in its frame:
either entry of the user is disabled, either entry had an underrun, the user's previous update was not
complete (``STATUS.INTERLOCK_MISS`` sets), or the user is being re-initialised.
A user in training outputs an erasure too, and updates on pilot symbols only (see Training).

Register port
~~~~~~~~~~~~~

The port is 4-phase and runs on ``clk_cfg``.

1. The requester sets ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and then raises ``cfg_req``. It holds
   all of them while ``cfg_req`` is 1.
2. The macro performs the access in ``clk_core`` and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid
   from the edge at which ``cfg_ack`` rises until ``cfg_ack`` falls.
3. The requester lowers ``cfg_req``. The macro then lowers ``cfg_ack``.
4. The next request may start once ``cfg_ack`` is 0.

``cfg_ack`` is 0 while the macro is in reset. A request raised during reset is served after reset ends.
An access takes about 4 ``clk_cfg`` cycles plus 4 ``clk_core`` cycles each way.
A write to a read-only or unused address is ignored. A read of an unused address returns 0.

Reset
~~~~~

``rst_n`` = 0 clears both clock domains at once (asynchronous assertion). Release is synchronised by two
flip-flops in each domain, so each domain leaves reset on its own second clock edge after ``rst_n`` rises.
The first edge at which a domain takes input is its third clock edge after ``rst_n`` rises.
``test_mode`` = 1 bypasses the synchronisers.

- Minimum low time of ``rst_n``: 100 ns (two ``clk_cfg`` periods plus margin); both clocks may run or stop.
- After reset: the chip counter waits for its lock, registers hold their reset values, each user's factor is
  initialised in its own slot (chip period *u*) of frame 0 after the lock, and every user starts training.
  ``INIT_DIAG`` written in frames 1 to 14 reaches no user until its next initialisation.
- SRAM contents other than the factor banks are not cleared: the chip buffer is written before it is read.
- No port accepts a transfer while the logic behind it is in reset: ``code_ready``, ``sym_valid`` and
  ``cfg_ack`` are 0.

Frame and symbol timing
-----------------------

A frame is 16 chip periods of 36 clocks, 576 clocks, and holds one symbol of every user.

- Entry *e* (user *e* div 2, finger *e* mod 2) is despread in chip period *e* div 2 of every frame.
- Frame *F* despreads symbol *F* - 15 of every user: entry *e* reads chips
  16(*F* - 15) + *d*\ :sub:`e` to 16(*F* - 15) + *d*\ :sub:`e` + 15, where *d*\ :sub:`e` is the entry's finger
  delay in chips (0 to 224).
- The first symbols are despread in frame 15 and leave in frames 15 and 16.
- Throughput: 16 soft symbols a frame, one every 36 core clocks on average, with ``sym_ready`` = 1.

Register map
------------

Addresses are word addresses on ``cfg_addr``. Reset values are in hexadecimal.

=======  ===============  ======  ==========  ==============================================================
Address  Name             Access  Reset       Contents
=======  ===============  ======  ==========  ==============================================================
0x00     ``ID``           R       5354_4301   Identification
0x01     ``CTRL``         RW      0000_0000   bit 0 HALT (1 = halt at the next frame boundary, 0 = resume)
0x02     ``STATUS``       R/W1C   0000_0000   Sticky flags, write 1 to clear; live bits read-only
0x03     ``FRAME``        R       0000_0000   Current frame number (counts from the lock)
0x04     ``FORCE_FRAME``  R       0000_0000   Frame from which the shadowed registers in force apply
0x05     ``K``            RW      0000_0006   bits [3:0] forgetting exponent *k*, 4 to 8; shadowed
0x06     ``PILOT``        RW      0000_0008   bits [7:0] pilots per slot *NP* (0 to 160), bits [31:16] pattern;
                                              shadowed
0x07     ``TRAIN``        RW      0000_0008   bits [7:0] pilot updates before a user leaves training
0x08     ``INIT_DIAG``    RW      0000_2000   bits [15:0] initial factor diagonal, factor format (8.0)
0x09     ``REINIT``       W       0000_0000   bits [15:0] users to re-initialise in the next frame; reads 0
0x0A     ``SYM_COUNT``    R       0000_0000   Symbols transferred at the port, erasures included
0x0B     ``ERASE_COUNT``  R       0000_0000   Erasures transferred at the port
0x0C     ``LOOP_LAT``     R       0000_0000   Rotation loop latency: [7:0] lane 0 last, [15:8] lane 0 max,
                                              [23:16] lane 1 last, [31:24] lane 1 max, in core clocks
0x0D     ``DBG_ADDR``     RW      0000_0000   bits [7:0] word address, bits [10:8] memory select
0x0E     ``DBG_HI``       RW      0000_0000   Upper 32 bits of a chip-buffer word
0x0F     ``DBG_DATA``     RW      0000_0000   Access window: a write writes the SRAM word, a read reads it
0x20+e   ``SLOT[e]``      RW      0000_0000   Entry *e* (0 to 31): bit 31 enable, bits [7:0] delay 0 to 224;
                                              shadowed
0x40+u   ``OFFSET[u]``    RW      0000_0000   User *u* (0 to 15): bits [7:0] pilot offset 0 to 159; shadowed
=======  ===============  ======  ==========  ==============================================================

``STATUS`` bits:

===  ==================  =====================================================================
Bit  Name                Set by
===  ==================  =====================================================================
0    CODE_UNDERRUN       An entry found the code FIFO empty at its burst
1    SYM_OVERFLOW        A symbol was dropped because the output FIFO was full
2    INTERLOCK_MISS      A user's vector arrived before its previous update was complete
3    STROBE_ERR          A missing or off-phase ``chip_strobe`` after the lock
4    VALUE_REFUSED       A write of *k* outside 4 to 8, a delay above 224, an offset above 159,
                         or *NP* above 160; the register keeps its old value
5    DEBUG_REFUSED       An SRAM debug access while not halted; the SRAM is not touched
8    HALTED              Live: the macro is halted
9    LOCKED              Live: the chip counter has locked
===  ==================  =====================================================================

Shadowed registers
~~~~~~~~~~~~~~~~~~

``K``, ``PILOT``, ``SLOT[e]`` and ``OFFSET[u]`` are written to a shadow copy. At each frame boundary
(the sampling edge of the first chip of a frame) the shadow copy is put in force if it was written since the
last boundary, and ``FORCE_FRAME`` takes the new frame's number. A read returns the shadow copy.
A write acknowledged in frame *F* is in force from frame *F* + 1. A write within about 10 core clocks of a
boundary may land on either side of it; ``FORCE_FRAME`` tells which. A refused write counts as no write.

Every value that a user's symbol uses is fixed when the user's first burst starts (chip period *u* of
frame *F*) from the copy in force in frame *F*, and travels with the vector until its write-back:
*k*, the pilot flag and value, the training state and the permission to run. A later change never
affects an update in flight.

Pilots
~~~~~~

Symbol position *p* of user *u* in frame *F* is (*F* + ``OFFSET[u]``) mod 160. The symbol is a pilot when
*p* < *NP*. Its value is pattern bits [2m+17:2m+16] = {bI, bQ} with *m* = *p* mod 8, and
d = ((1 - 2 bI) 0.5, (1 - 2 bQ) 0.5). Every other symbol is decided by the sign of y: each component
becomes +0.5 if it is 0 or more, else -0.5.

Training
~~~~~~~~

After reset, after a resume and after a re-initialisation, a user is in training. In training every symbol
of the user leaves as an erasure, and only pilot symbols update the weights. Once the user has made
``TRAIN`` pilot updates it leaves training, outputs its soft symbols and updates on every symbol.
``TRAIN`` = 0 gives decision-directed updates from the first symbol.

Re-initialisation
~~~~~~~~~~~~~~~~~

A write of 1 to bit *u* of ``REINIT`` in frame *F* re-initialises user *u* in frame *F* + 1: its symbol of that
frame is an erasure, its factor is set to ``INIT_DIAG`` times the identity, its weights to 0, and it enters
training. An update of the user still in flight from frame *F* completes first.

Halt, resume and debug access
-----------------------------

- ``CTRL.HALT`` written 1 takes effect at the next frame boundary: no vector starts from that frame on,
  chip writes stop, the counters keep counting and code words are still taken.
  ``STATUS.HALTED`` sets after the last write-back of the updates in flight.
- Before the chip counter has locked, halt takes effect at once.
- ``CTRL.HALT`` written 0 resumes at the next frame boundary *R*: ``HALTED`` clears, chip writes restart,
  every user is re-initialised and enters training, and vectors start again in frame *R* + 15.
  A write of 0 while no halt is in force changes nothing.
- SRAM debug access goes through ``DBG_ADDR``, ``DBG_HI`` and ``DBG_DATA``. Memory select 0 is the chip
  buffer (64-bit words: ``DBG_HI`` holds bits [63:32]), 1 and 2 are lane 0 banks 0 and 1, 3 and 4 are lane 1
  banks 0 and 1. A write of ``DBG_DATA`` writes {``DBG_HI``, data} or data to the word. A read of
  ``DBG_DATA`` returns bits [31:0] and loads bits [63:32] into ``DBG_HI`` (the chip buffer only; a bank read
  leaves ``DBG_HI`` unchanged).
- A debug access while ``HALTED`` = 0 is acknowledged at once, touches no SRAM, returns 0 and sets
  ``STATUS.DEBUG_REFUSED``.

Further rules
-------------

- ``TRAIN`` and ``INIT_DIAG`` are not shadowed. ``TRAIN`` applies from its write. ``INIT_DIAG`` is read once
  for each initialisation, with the user's initialisation vector at the end of the user's chip period: a
  write that takes effect by clock 35 of that chip period counts, a later one from the user's next
  initialisation. Every diagonal entry of one initialisation takes the same value.
- A user is in training while its count of pilot updates is below ``TRAIN``, checked at its first burst. The
  symbol that makes the ``TRAIN``-th update is still an erasure. Every initialisation clears the count.
- A re-initialisation wins over a disabled entry and an underrun. In a frame with no vectors (halted or
  refill) it still runs, with no symbol. A resume initialises each user in its own slot (chip period *u*)
  of frame *R*.
- Register fields: ``K`` uses bits [3:0], ``SLOT`` bits 31 and [7:0], ``OFFSET`` and ``TRAIN`` bits [7:0]. A
  refused write leaves the whole register unchanged, the ``PILOT`` pattern included.
- Only a ``DBG_DATA`` access touches an SRAM; ``DBG_ADDR`` and ``DBG_HI`` are plain registers.
- A late code word delays the words behind it, since words keep their order. Every entry that finds the FIFO
  empty is an underrun and owes a word; alignment returns once the owed words have been discarded.
- Strobe errors change neither the chip data nor the timing.
- Underruns are detected and flagged while halted too.
- The weight update rounds each component of H s, then adds it to v and saturates.

Ordering where requests meet
----------------------------

- Register write and frame boundary: see Shadowed registers.
- ``REINIT`` and an update in flight for the same user: the update completes, then the initialisation runs.
- ``CTRL.HALT`` written twice before a boundary: the last value written counts.
- ``STATUS`` write-1-to-clear in the same clock as a new event of that flag: the flag stays set.
- Debug access and live traffic cannot meet: debug access is only performed while halted.
- Code word arrival while a word is owed: the word is discarded, whatever the FIFO holds.
