D4: the whole DRC deck on the filled GDS, to its end
====================================================

Aim: sign-off's drc with the kit's extra rules on release 1.2's filled GDS, alone on the machine and run to
its end, with the time, peak memory and markers of each rule set. Run D3 had left sets 0 and 4 without a
verdict after 72 min.

Run
---

- ``make drc-extra`` (``DRC_EXTRA_PATIENCE = 16``) in R11's clone, fast-forwarded from c5a396e to e21bc83
  (the commits between add the target, records and documents; no stage reran), on R11's ``filled.gds`` and
  ``filled.odb``: sign-off's drc from a copy of the configuration with ``extra_rules = true``.
- Started 12:25:52 UTC, ended 16:32:51 UTC: 4 h 06 min 53 s wall (``/usr/bin/time``), exit 0.
- Sign-off 1.6d, as in R11. Time-out at patience 16: 180 min x 16 for a die over 1 mm2.
- Beside it ran no flow, sign-off or CI run. Only short probes ran: KLayout on a one-cell GDS (2 to 3 s each)
  and read-only OpenROAD sessions on R11's database (4 s, 0.7 GB each), all before 15:19 UTC.
- Each KLayout session's memory was sampled once a minute (``runs/drc_monitor.sh``); ``runs/drc_summary.py``
  gives the table (``excerpts/D4_drc_extra_summary.txt``). Sign-off's verdict and items:
  ``excerpts/D4_signoff_drc.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Rules
     - Time
     - Peak memory
     - Markers
   * - extra0
     - front-end rules (181)
     - 14,400 s
     - 8.62 GB
     - none
   * - extra4
     - latch-up LU.c, LU.c1
     - 11,303 s
     - 5.12 GB
     - none
   * - extra2
     - latch-up LU.d
     - 1,803 s
     - 5.21 GB
     - none
   * - extra3
     - latch-up LU.d1
     - 1,779 s
     - 5.30 GB
     - none
   * - extra1
     - latch-up LU.a
     - 1,032 s
     - 2.17 GB
     - none
   * - extra5
     - metal, slit and pad rules (90)
     - 984 s
     - 5.44 GB
     - none
   * - density
     - the kit's density deck
     - 1,052 s
     - 2.15 GB
     - TM2.c (TopMetal2 0.00%, the top level's)
   * - wells, front, back
     - main rules: wells; front-end tables; back end and grid
     - 584 s; 764 s; 781 s
     - 2.51 GB; 7.39 GB; 4.50 GB
     - none

- Sign-off ran 862 KLayout rules and the density deck: ``drc`` 3 of 4 items pass (the GDS against the
  database, wires and cells; the deck ran to its end); the one failed item is ``rule/TM2.c``, whose
  ``tool:`` row in ``signoff/pending`` stands.
- Every extra rule set ends clean on the filled GDS. The kit's SRAMs are black boxes (sign-off's note).
- Sets 0 and 4 run on one core each: set 0 took 4.0 h, set 4 3.1 h. Both are within sign-off's time-out
  at the configuration's patience of 4 (12 h for a die over 1 mm2).
- Largest process: 9.30 GB resident (``/usr/bin/time``, the set 0 session). At most four sessions ran at
  a time, as sign-off schedules a large die.
- TM2.c, tried again with sign-off 1.6d: still judged on the macro alone, 1 marker at 0.00%.

Decision
--------

- ``make signoff`` keeps the extra rules out (``decks.extra_rules = false``, reason in the configuration):
  set 0 alone takes 4.0 h on one core, longer than the whole 3.5 h run that it would join.
- ``make drc-extra`` runs them alone before each release, on the release's filled GDS. The release run
  leaves them out too (over 10,000 cells).
