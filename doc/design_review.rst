Design review
=============

The architecture plan was reviewed before any RTL was written, in two rounds, by readers who had only the
requirements and the plan. Each finding below is a failing case worked through the plan, with the fix now
in the stc specification and the test or run that shows it closed. A row is closed only when that test or
run exists and passes; the state column says which.

First round
-----------

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - DR-1
     - The gain column stays in the phase frame of the last step, so the weight update turns by phi_1 and never converges
     - High
     - One phase move of the scalar xi/x0 by -phi_1 before the weight update
     - Model test ``final_phase``; every bench run bit-exact to the model
     - Closed
   * - DR-2
     - A symbol lag of 16 frames reads chips already overwritten at delay 0
     - High
     - Lag of exactly 15 frames; delays 0 to 224; larger delays refused
     - Bench run ``delays``
     - Closed
   * - DR-3
     - Separate chip counters, or a write one clock early, put fingers a chip off
     - High
     - One chip counter in ``sched``, locked at the first strobe; strobe faults only flag
     - Bench run ``strobe``
     - Closed
   * - DR-4
     - An untagged late code word is taken by the next entry for good; pilots slip
     - High
     - Owed-word discard, the whole debt counted; pilots from the frame counter; lost symbols leave as erasures
     - Bench runs ``underrun`` and ``debt`` (256 and 300 words owed)
     - Closed
   * - DR-5
     - Register writes at an arbitrary clock split a burst or an update
     - Medium
     - Shadow copies in force from the next frame; FORCE_FRAME; refused values flagged; INIT_DIAG taken once per initialisation
     - Bench runs ``rewrite`` and ``initdiag``
     - Closed
   * - DR-6
     - Re-initialisation races in-flight write-backs, and one word on both ports is undefined
     - Medium
     - Re-initialisation in the user's slot of the next frame, counted as its update
     - Bench run ``reinit``; lane assertion on both ports
     - Closed
   * - DR-7
     - Halt and debug access race live traffic; stale chips after resume
     - Medium
     - Halt at a frame boundary, HALTED after the last write-back, resume restarts like reset
     - Bench run ``halt``
     - Closed
   * - DR-8
     - Four CORDICs per lane put the block near 60,000 cells
     - High
     - One time-shared CORDIC pair per lane; the size of about 32,000 cells is still missed
     - Cell count per unit at the first synthesis (specification, Cell count); sign-off's size check fails
     - Open: size missed
   * - DR-9
     - Standard-cell area taken top-down starts the core at 64%, not 53%
     - Medium
     - Outline derived from the synthesised area at 53% and 4:1
     - Floorplan utilisation report
     - Closed
   * - DR-10
     - Clock span and SRAM hold against port budgets
     - Medium
     - Trunk to a root near the die centre; port registers near the mean arrival; hold buffers counted in the area
     - Clock and slack checks at the fast and slow corners
     - Closed

Second round
------------

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - R2-1
     - A debug access while running held ``cfg_ack`` low until ``halted``, which the same port cannot request; before the lock ``halted`` never set
     - High
     - Access while not halted is acknowledged at once, touches no SRAM and sets DEBUG_REFUSED; before the lock, halt takes effect at once
     - Bench run ``halt``; front-end unit test
     - Closed
   * - R2-2
     - Decision-directed updates from w = 0 lock a user to an inverted constellation
     - High
     - Training: erasures and pilot-only updates until TRAIN pilot updates are made
     - Model test ``lock``
     - Closed
   * - R2-3
     - Enabling entries mid-run shifts every later code word, with no flag
     - High
     - One code word per entry per frame from frame 15, enabled, halted or not
     - Bench run ``rewrite``
     - Closed
   * - R2-4
     - The forgetting factor is never applied to the stored factor, so the gain falls as 1/n
     - High
     - Factor stored pre-scaled by lambda^-1/2; one gain constant per k on factor outputs
     - Model test ``forgetting``
     - Closed
   * - R2-5
     - Frame-boundary changes are undefined for vectors still in flight
     - Medium
     - k, pilot, training state and permission fixed at the user's first burst and carried with the vector
     - Bench run ``rewrite``
     - Closed

Notes on the states, from the runs named in the README:

- DR-7 is closed by the bench run ``halt`` with a write and read-back of every SRAM word plus an
  address-decoder check; a full march does not fit the run's time (see the specification, Verification).
- DR-8 is open: the size is missed. One CORDIC pair per lane is built, and run R12's synthesised netlist
  holds 242,530 cells, 115,795 of them logic cells, 3.6 times the requirements' 32,000, because two lanes are
  needed for the throughput and each rotation engine holds 24,860 cells (the specification, Cell count).
  Sign-off's size check fails against 48,000 (32,000 times its ratio of 1.5).
- DR-10 is closed by run R2's sign-off: port registers within 0.178 ns of the mean arrival (limit 0.5 ns),
  every hold, input and output item met at the slow, typical and fast corners, hold buffers counted in the
  routed area. The setup miss inside the block at the slow corner is a separate open item (README).
