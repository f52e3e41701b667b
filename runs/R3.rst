R3: second ECO round on R2's routed database (failed, not landed)
=================================================================

Aim: clear R2's remaining sign-off misses on the routed database, the weak repeaters on the -0.706 ns setup
path and the chip-buffer SRAM pin slew and capacitance, by a second round of ``flow/eco.tcl`` on
``7_eco.odb`` with R2's final SPEFs. The round-2 script was committed in db3de81, 20d7944 and b4cf80f, and
taken out again afterwards: the landed flow is R2's.

Attempts
--------

1. Electrical repair on global-route parasitics (``estimate_parasitics -global_routing`` before
   ``repair_design``) stopped at once::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place22511/X' and net 'net22502'
       at grid (262800, 406800): found route to 5 pins, ex...

   The first ECO's incremental route left global routes that no longer reach every pin.
2. Electrical repair on placement estimates, then R2's SPEFs read again for timing repair.
   ``repair_design`` found 22 slew, 3 capacitance and 1 fan-out violations and inserted 22 buffers in 24 nets;
   setup repair then started at -0.698 ns, 77 endpoints, and stopped in the incremental global route::

       [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Diagnosis and next step
-----------------------

- Both failures come from the incremental global route on a database that one ECO round has already
  rerouted; round 1 ran the same sequence on the detailed route's database without error.
- Next: repair on the routed database without ``global_route -start_incremental`` (destroy the changed nets'
  wires and route them with a fresh ``global_route`` of those nets, or run the repairs in the first ECO round
  with the electrical repair on placement estimates, then the SPEF for timing), and judge it at the repair's
  own report before detailed routing.

Not run: detailed routing, the final stage and sign-off for R3. R2 stays the record run.
