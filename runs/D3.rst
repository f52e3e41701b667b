D3: the whole DRC deck on the filled GDS
========================================

Aim: sign-off's drc with the kit's extra rules on release 1.2's filled GDS, alone on the machine, with the
time, peak memory and markers of each rule set.

Run
---

``make drc-extra`` in R11's clone, fast-forwarded from c5a396e to 3952b15 after R11's release run (the
commits between add only the target, records and documents; no stage reran): sign-off's drc from a copy
of the configuration with ``extra_rules = true`` and ``patience = 16``, on R11's ``filled.gds`` and
``filled.odb``. Started at 10:46 UTC; nothing else ran on the machine. Each KLayout session's memory was
sampled once a minute (``runs/drc_monitor.sh``); ``runs/drc_summary.py`` gives the table
(``excerpts/D3_drc_extra_summary.txt``), read at 4,302 s of the monitor, 78 min after the start.

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - Session
     - Rules
     - Time
     - Peak memory
     - Markers
   * - extra1
     - latch-up LU.a
     - 1,060 s
     - 1.99 GB
     - none
   * - extra2
     - latch-up LU.d
     - 1,855 s
     - 5.34 GB
     - none
   * - extra3
     - latch-up LU.d1
     - 1,883 s
     - 5.97 GB
     - none
   * - extra5
     - metal, slit and pad rules (90)
     - 1,103 s
     - 5.44 GB
     - none
   * - extra0
     - front-end rules (181)
     - not ended after 4,302 s
     - 7.15 GB
     - no verdict
   * - extra4
     - latch-up LU.c, LU.c1
     - not ended after 4,302 s
     - 4.04 GB
     - no verdict
   * - density
     - the kit's density deck
     - 1,102 s
     - 2.18 GB
     - TM2.c (TopMetal2 0.00%, the top level's)
   * - wells, front
     - main rules: wells; front-end tables
     - 727 s; 930 s
     - 2.71 GB; 7.39 GB
     - none
   * - back
     - main rules: back end, grid
     - not ended at 616 s (started after front)
     - 3.78 GB
     - no verdict here; R11's sign-off passed it on the same GDS

- Sets 1, 2, 3 and 5 end clean on the filled GDS, as on the unfilled one in trial D1.
- Sets 0 and 4 run one core each and had not ended after 72 min (D1: 58 min); they are below sign-off's
  time-out at patience 16. The run was left going when this record was written; its end is not recorded,
  so sets 0 and 4 have no verdict.
- The sets took 25 GB together at their peaks, beside sign-off's own 22 GB in a whole run: ``make signoff``
  does not run them (``signoff/stc.toml``, decks).

Its end
-------

Run D4 repeated this run to its end, alone on the machine (``D4.rst``): sets 0 and 4 end clean after 14,400 s
and 11,303 s.
