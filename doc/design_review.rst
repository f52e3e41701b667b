Design review
=============

The architecture plan was reviewed before any RTL was written, in two rounds, by readers who had only the
requirements and the plan. Each finding below is a failing case worked through the plan, with the fix now
in the stc specification and the test or run that shows it closed. A row is closed only when that test or
run exists and passes; the state column says which.

First round
-----------

=====  ======================================  ========  ==========================================  ===============================  ========
ID     Failing case                            Severity  Fix                                         Shown by                         State
=====  ======================================  ========  ==========================================  ===============================  ========
DR-1   The gain column stays in the phase      High      One phase move of the scalar xi/x0 by       Model test ``dr1``; every bench  STATE1
       frame of the last step, so the weight             -phi_1 before the weight update             run bit-exact to the model
       update turns by phi_1 and never
       converges
DR-2   A symbol lag of 16 frames reads chips   High      Lag of exactly 15 frames; delays 0 to 224;  Bench run ``delays``             STATE2
       already overwritten at delay 0                    larger delays refused
DR-3   Separate chip counters, or a write one  High      One chip counter in ``sched``, locked at    Bench run ``strobe``             STATE3
       clock early, put fingers a chip off               the first strobe; strobe faults only flag
DR-4   An untagged late code word is taken by  High      Owed-word discard; pilots from the frame    Bench run ``underrun``           STATE4
       the next entry for good; pilots slip              counter; lost symbols leave as erasures
DR-5   Register writes at an arbitrary clock   Medium    Shadow copies in force from the next frame; Bench run ``rewrite``            STATE5
       split a burst or an update                        FORCE_FRAME; refused values flagged
DR-6   Re-initialisation races in-flight       Medium    Re-initialisation in the user's slot of     Bench run ``reinit``; lane       STATE6
       write-backs, and one word on both                 the next frame, counted as its update       assertion on both ports
       ports is undefined
DR-7   Halt and debug access race live         Medium    Halt at a frame boundary, HALTED after the  Bench run ``halt``               STATE7
       traffic; stale chips after resume                 last write-back, resume restarts like reset
DR-8   Four CORDICs per lane put the block     High      One time-shared CORDIC pair per lane        Cell count per unit at the       STATE8
       near 60,000 cells                                                                             first synthesis (README)
DR-9   Standard-cell area taken top-down       Medium    Outline derived from the synthesised area   Floorplan utilisation report     STATE9
       starts the core at 64%, not 53%                   at 53% and 4:1
DR-10  Clock span and SRAM hold against port   Medium    Trunk to a root near the die centre; port   Clock and slack checks at the    STATE10
       budgets                                           registers near the mean arrival; hold       fast and slow corners
                                                         buffers counted in the area
=====  ======================================  ========  ==========================================  ===============================  ========

Second round
------------

=====  ======================================  ========  ==========================================  ===============================  ========
ID     Failing case                            Severity  Fix                                         Shown by                         State
=====  ======================================  ========  ==========================================  ===============================  ========
R2-1   A debug access while running held       High      Access while not halted is acknowledged at  Bench run ``halt``; front-end    STATER1
       ``cfg_ack`` low until ``halted``, which           once, touches no SRAM and sets              unit test
       the same port cannot request; before              DEBUG_REFUSED; before the lock, halt
       the lock ``halted`` never set                     takes effect at once
R2-2   Decision-directed updates from w = 0    High      Training: erasures and pilot-only updates   Model test ``training``          STATER2
       lock a user to an inverted                        until TRAIN pilot updates are made
       constellation
R2-3   Enabling entries mid-run shifts every   High      One code word per entry per frame from      Bench run ``rewrite``            STATER3
       later code word, with no flag                     frame 15, enabled, halted or not
R2-4   The forgetting factor is never applied  High      Factor stored pre-scaled by lambda^-1/2;    Model test ``tracking``          STATER4
       to the stored factor, so the gain                 one gain constant per k on factor outputs
       falls as 1/n
R2-5   Frame-boundary changes are undefined    Medium    k, pilot, training state and permission     Bench run ``rewrite``            STATER5
       for vectors still in flight                       fixed at the user's first burst and
                                                         carried with the vector
=====  ======================================  ========  ==========================================  ===============================  ========
