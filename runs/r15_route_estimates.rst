Run 15: clock matching and the last repair on global routes
============================================================

Run 15 is a set of stage runs on the databases of run 14 (commit b414a32),
each in a scratch build folder at four threads, to find why the routed
block missed its placement estimates. It decided the flow of commits
b4b979a and 9c49c5d, which release 1.0 runs.

Slew on long nets
-----------------

Sign-off of run 14 found 33 pins over the 1.0 ns limit at ss. The worst
nets are single loads driven by strong repair buffers, and their routes are
five to six times their pins' distance:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Pins apart (um)
     - Routed met1 / met2 / met3 / met4 (um)
   * - ``net11148`` (to ``u_registers.lk_clear`` SCD, 2.531 ns)
     - ``buf_8``
     - 490
     - 1,869 / 1,148 / 186 / 13
   * - ``net10113`` (to the lock-ready synchronizer)
     - ``buf_12``
     - 544
     - 1,853 / 758 / 72 / 14
   * - ``net7746``
     - ``buf_6``
     - 673
     - 1,523 / 1,035 / 132 / 14

Each joins the spine to the south strip across the SRAM row, which blocks
met1 to met4, so the global router takes them through a channel further
along, much of the way on met1. The guides of run 14 already held these
detours. The last repair of the route stage judged the wires from
placement, which sees the pins' distance only.

The route stage's repair was run on the global routes of run 14's clock
database (``estimate_parasitics -global_routing``, then
``global_route -start_incremental``, ``detailed_placement`` and
``-end_incremental`` as the stage does):

.. list-table::
   :header-rows: 1

   * - Global route
     - Slew misses
     - Capacitance misses
     - Time (s)
   * - as the flow, before repair
     - 91
     - 6
     - 205
   * - after one repair round
     - 3
     - 0
     - 417 in all
   * - after a second round
     - 3
     - 0
     -
   * - ``-resistance_aware``, before repair
     - 91
     - 5
     - 282
   * - ``-resistance_aware``, after two rounds
     - 3
     - 0
     - 589 in all

The resistance-aware router moved no miss, so the flow keeps the plain
router. The last repair of the route stage now works on the global routes,
in rounds while a miss is left, three at most.

Clock arrival
-------------

The routed ``lk_clk`` tree of run 14 came out 0.42 ns earlier to 0.48 ns
later than its placement estimate at ss. With the leaves matched on global
routes instead (the clock stage routes the block globally, and each change
of the matching is routed incrementally before the next estimate), the clock
stage on run 14's placement printed::

    clock: lk_clk leaves matched to 3.910 ns at the slow corner, 306 of 309 delayed

The latest leaf, ``u_registers.lk_clear``'s, sits in the south strip. Its
path from the pin went through a level inverter at (1384, 146) um in the
south strip whose other child lay in the spine at (1379, 590) um, so the
clock crossed the south SRAM row three times. The tree script had moved that
inverter off the SRAM's halo to the nearest edge, the south one. Moved to
the edge facing the spine, the same run printed::

    clock: lk_clk leaves matched to 3.621 ns at the slow corner, 212 of 309 delayed
    4_cts slow: setup worst 0.070 ns, total 0.000 ns; hold worst 0.246 ns, total 0.000 ns

The latest leaf on global routes is still 0.12 ns over the 3.5 ns limit.

.. list-table::
   :header-rows: 1

   * - Clock stage on run 14's placement
     - Latest leaf at ss (ns)
     - Leaves delayed
   * - run 14, matched on placement estimates
     - 3.573 (placement), 4.057 routed
     - 274 of 309
   * - matched on global routes
     - 3.910 (global routes)
     - 306 of 309
   * - and the node kept on the spine side
     - 3.621 (global routes)
     - 212 of 309

Incremental ECO round
---------------------

Run 13's ECO round destroyed every signal wire and routed the block again,
which left setup at -0.980 ns. This time the round locked every cell that
the repair left alone, and destroyed only the wires of the nets of new,
resized or moved cells (a scratch copy of ``eco.tcl`` at six threads, on
run 14's routed database, with the extraction of the finish stage)::

    eco_before slow: setup worst -0.545 ns, total -1.966 ns; hold worst 0.232 ns, total 0.000 ns
    ECO: 613 cells new, resized or moved, 0 removed, 1571 nets routed again

The detailed router then stopped at once on 72 nets that the round had not
touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(6.9, 332.18) end=(10.12, 332.33), layer met3 on net macro_input10353

A scan of every wire in the database with ``odb::dbWireDecoder`` found no
segment that changes both coordinates, before or after any step of the
round, so the router misreads these wires. Those nets lost their wires as
well and the router started again. It took the block through 16,693
violations in its first pass, as a full route does, and ended clean; three
antenna rounds followed. After extraction::

    eco_after slow: setup worst -0.805 ns, total -5.013 ns; hold worst 0.296 ns, total 0.000 ns
    ECO after: slew 213 cap 71

The SRAM input nets of that database still share their buffers' names, so
their parasitics were not read back (STA-1652) in either figure. The round
made setup worse by 0.26 ns and raised the slew misses from 33
to 213, because the router moved wires far beyond the changed nets. With
run 13's full reroute this is the second ECO round that lost slack, so the
ECO stage stays out of the chain to GDS.

Not checked here
----------------

None of these runs was routed in detail; release 1.0 is the first whole run
with these changes.
