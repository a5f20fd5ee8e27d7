Scan insertion stop
===================

Run r03 placed the 32-channel netlist (global placement took 2,636 s on 8
threads, routability and timing driven, overflow 0.0987 at iteration 2443)
and then stopped in the scan hook::

   scan: 27040 flops swapped for scan flops
   Error: global_place.tcl, 78 bad option "-stable": must be -ascii, -command, ...

The Tcl of this OpenROAD has no ``lsort -stable``. Its sort is stable
anyway, so the option was dropped. Two more faults in the same script came out
of the scan shift simulation: the clock-root trace looped over every pin of a
clock net for every flop (over 5 minutes, 15 s with ``getFirstOutput``), and
each scan output kept its old tie-driven buffer beside the new chain end, so
a written netlist had two drivers on every ``scan_out`` pin. Both are fixed.
The next run (r04) inserted 16 chains in 38 s.
