Release 1.3 (run 37)
====================

Release 1.3 is ``make signoff`` run as the single target in a clean clone of
commit 9086596, with an empty build folder and the default eight threads::

    git clone <repository> rel13 && cd rel13
    mkdir -p /var/cache/lock_manager/rel13_build && ln -s /var/cache/lock_manager/rel13_build build
    make signoff

It started at 06:12 and ended at 08:22, 130 minutes in all, and make stopped
with an error because an own check failed. The sign-off verdict was SIGNOFF
PASS, and of the own checks the clock-net report failed. The first start, at
commit 52910d1, is run r34 (record in ``r28_trunk_clearance.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 536
     - 17,222 cells synthesized; outline 2879.60 by 1800.64 um; placement
       setup +0.050 ns at ss (placement estimate)
   * - clock trees
     - 403
     - 398 trunk nets
   * - route (global routes, repair, trunk pass)
     - 1038
     - antenna repair stopped once with GRT-0183 and passed after a full
       global route; two repair rounds, setup +0.095 ns at ss on the
       global-route estimate; trunk pass: 1,227 pin windows, 398 nets routed,
       0 router markers
   * - trunks
     - 623
     - 4 trunks over the antenna ratio, a diode on each; 29 trunks routed again
       with their neighbours and 369 held, 1 router marker left (met3 spacing
       between ``u_core.u_bank2.access_clk`` and ``clock_lk_clk_434_net``)
   * - detail
     - 1969
     - signal nets round the held trunks and 6,052 blockages; router clean
       after the first pass, 22 antenna nets, 46 diodes, 0 after one round
   * - finish
     - 141
     - extracted setup +0.159 ns at ss, hold -0.025 ns at ff (the flow's
       view, with the aging derate on the fast corner too)
   * - hand-off views
     - 405 in the nine view sessions
     - read-back: all 13 checks pass

Sign-off
--------

The sign-off took 41 minutes, most of it DRC (KLayout). Every group that
applied passed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  bench        13 of 13 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  crossings    8 of 8 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   19 of 19 items passed, 185 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  slack        45 of 45 items passed, 196 s
    PASS  corners      12 of 12 items passed, 248 s
    PASS  macros       11 of 11 items passed, 278 s
    PASS  power        4 of 4 items passed, 323 s
    PASS  gatesim      18 of 18 items passed, 329 s
    PASS  clocks       16 of 16 items passed, 368 s
    PASS  constrained  19 of 19 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 368 s
    PASS  sdc          23 of 23 items passed, 369 s
    PASS  placement    4 of 4 items passed, 378 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  mutants      2 of 2 items passed, 652 s
    PASS  rtl          6 of 6 items passed, 686 s
    PASS  lvs          11 of 11 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 2411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``, the clone's only change
to its working tree.

The own checks then gave::

    SCAN SHIFT PASS: 8 chains, 1450 shifts, 6678 bits compared
    FOUR STATE PASS: no checked output unknown in 300 lk_clk and 185 hclk cycles
    lk_clk: 391 nets above the leaf level, met1 250.7 um, met2 240.3 um, met3 23104.5 um, met4 16325.1 um
    hclk: 7 nets above the leaf level, met1 3.0 um, met2 6.7 um, met3 78.1 um, met4 163.4 um
    clearance: 6052 trunk shapes on met3 and met4 measured against 30946 shapes of other nets (of 216498 on those layers), 4 under 0.60 um
    clock_nets: FAIL 398 clock nets above the leaf level, clearance measured, 5 exceptions on 5 nets
    clock_skew slow: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew fast: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew typical: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included (14 cell and 10 macro arcs)
    derate fast: PASS late derate 1.0500 on cells and 1.1000 on macros, aging absent (14 cell and 10 macro arcs)
    own checks failed: clock-nets

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (run 27)
     - Release 1.3 (run 37)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - own checks
     - all pass
     - clock-net report fails
   * - clock-net report
     - no exception on 403 nets (clearance not measured then; 356 clearance exceptions on the same layout in run r28)
     - 5 exceptions on 5 of 398 nets: 3 met1 and met2 stretches, one 0.32 um gap between two trunks; no signal net within 0.6 um of a trunk
   * - setup at ss, func
     - +0.143 ns
     - +0.154 ns
   * - hold, worst corner
     - +0.080 ns (ff)
     - +0.085 ns (ff)
   * - slew at ss (limit 1.0 ns)
     - none, worst 0.595 ns
     - none, worst 0.501 ns
   * - ``lk_clk`` late arrival at ss
     - 2.848 to 3.316 ns, skew 0.468 ns
     - 3.089 to 3.454 ns, skew 0.365 ns
   * - port registers from the mean arrival at ss (limit 0.5 ns)
     - 0.319 ns
     - 0.190 ns
   * - antenna, routing, DRC, LVS
     - clean
     - clean
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.343%, 0.326%
     - 0.348%, 0.342%
   * - power at tt, ``workload``
     - 121.3 mW
     - 124.7 mW
   * - outline
     - 2864.88 by 1789.76 um
     - 2879.60 by 1800.64 um
   * - cells as placed (taps aside), diodes
     - 21,576 and 5,015
     - 24,227 and 6,110

What was not checked
--------------------

The self-tests of the own checks were not rerun on this database, since
``make signoff`` does not run them; ``make layout-selftest`` passed on run
r28's final database. The ``lk_clk`` insertion delay at ss, 3.454 ns, is
within 46 ps of its 3.5 ns limit. The trunks stage's last marker and the
trunk pass's three stretches were not mended (see ``signoff/pending``).
