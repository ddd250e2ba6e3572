Run 8: antenna repair on the routed wires, failed in routing
============================================================

Run 8 built the block from a clean build folder at commit 3ac0d4c with the
changes that run 7 called for: slew repair at a 50% margin, clock leaves of
at most 30 sinks within 80 um and up to 12 nodes a level, and up to three
rounds of antenna repair on the routed wires, each followed by another
detailed route (``make flow-finish FLOW_DIR=build/flow/r08``).

Up to the first detailed route it ran as expected::

    4_cts slow: setup worst 0.067 ns, total 0.000 ns; hold worst 0.190 ns
    5_global_route slow: setup worst -0.982 ns, total -164.198 ns; hold worst 0.144 ns
    [INFO DRT-0199]   Number of violations = 2.
    [INFO ANT-0002] Found 30 net violations.

The clock-tree stage inserted 35 hold buffers, and global routing had no
overflow (15.0% of the resources used). The first repair round on the
routed wires found 108 violations on its own count, removed the fill and
inserted diodes, and then stopped::

    [ERROR DPL-0036] Detailed placement failed.
    Error: route.tcl, 55 DPL-0036

The diodes found no legal sites beside their pins, so the route stage ended
without a database. The rounds were taken out again (commit a7409f6), and
run 9 repeats the rest of run 8's changes. Nothing after the first detailed
route was checked in this run.
