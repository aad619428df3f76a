Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets: utilization, halos, macro
orientation, port sides, pin order at the top, routing layers, chain count,
balance and coverage. To see it fail, a copy of the slice's ``4_gplace``
database was made under ``build/slice_bad/`` in which the first south bank
macro (``g_bank_macro[2]``) was turned from R270 to R90 in place. Its pins
then face the south core edge, and its outline moves over placed cells.

Result
------

The check exited with 1::

   PASS utilization 0.536, target 0.53 within 0.03
   FAIL no standard cell inside a macro halo of 2.0 um (1991 found)
   FAIL macro g_bank_macro\[2\].u_ram.u_macro R90 has its pins toward the logic
   PASS port sides (0 misplaced)
   PASS 16 chains
   PASS chains balanced, 472 to 473 flops
   FAIL 2 checks

On the database as built, the same check passes every item (see
``runs/runs.rst``). The constraint check of the flow was seen to fail in the
same way on a trial netlist whose constraints named a port, a pin, a cell, a
net and a clock that do not exist: each gave one fault and the stage failed.

Not checked
-----------

- An unbalanced or broken chain was not built on purpose. The chain tracer
  did report broken chains on an early run, before it followed the repair
  buffers on the scan path.
