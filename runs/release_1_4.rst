Release 1.4 (run 43)
====================

Release 1.4 is ``make signoff`` run as the single target in a clean clone of
commit b11cf21, with an empty build folder and the default eight threads::

    git clone <repository> rel14 && cd rel14
    mkdir -p /var/cache/lock_manager/rel14_build && ln -s /var/cache/lock_manager/rel14_build build
    make signoff

It started at 15:45 and ended at 17:06, 81 minutes in all, and make ended
with exit status 0. The sign-off verdict was SIGNOFF PASS, and every own
check passed. The RTL, testbench and constraints are those of release 1.3
(run r37); the flow's trunk stages changed (commits 207277a and aed14ba,
record in ``r38_trunk_rounds.rst``). The machine was faster than the one of
run r37, so the stage times below are not comparable with that run's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 258
     - 17,222 cells synthesized; outline 2879.60 by 1800.64 um; placement
       setup +0.050 ns at ss (placement estimate)
   * - clock trees
     - 196
     - 398 trunk nets; setup +0.442 ns at ss, hold +0.053 ns at ff
   * - route (global routes, repair)
     - 257
     - antenna repair stopped once with GRT-0183 and passed after a full
       global route; two repair rounds, setup +0.095 ns at ss on the
       global-route estimate
   * - trunk pass
     - 342
     - 1,227 pin windows, 5,380 blockages, 398 nets routed, 2 router markers
   * - trunks, round 1
     - 267
     - diodes on 3 trunks, every trunk routed again: 1,230 pin windows, 4
       router markers, all against blockages, no stretch
   * - trunks, round 2
     - 254
     - a diode on 1 trunk, every trunk routed again: 1,232 pin windows, 2
       router markers against blockages, no stretch, no trunk over the
       antenna ratio; settled
   * - trunks, rounds 3 and 4
     - 0
     - not needed
   * - detail
     - 824
     - signal nets round the held trunks and 6,215 blockages; 0 router
       markers after 11 iterations, 25 nets over the antenna ratio, 58
       diodes, 0 markers and 0 antenna nets after one more round
   * - finish
     - 81
     - extracted setup +0.146 ns at ss, hold -0.024 ns at ff (the flow's
       view, with the aging derate on the fast corner too)
   * - hand-off views
     - 298 in the nine view sessions
     - read-back: all 13 checks pass

The trunks stage wrote these lines::

    trunks: round 1, diodes on 3 trunks
    trunks: round 1, 3 trunks with diodes, markers or stretches, every trunk routed again
    trunks: 398 nets routed, 4 router markers
    trunks: 0 trunks with router markers, 0 with stretches off the trunk layers
    trunks: round 2, diodes on 1 trunks
    trunks: round 2, 1 trunks with diodes, markers or stretches, every trunk routed again
    trunks: 398 nets routed, 2 router markers
    trunks: 0 trunks with router markers, 0 with stretches off the trunk layers
    trunks: settled in round 2, round 3 not needed

Sign-off
--------

The sign-off took about 22 minutes, most of it DRC (KLayout). Every group
that applied passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  crossings    8 of 8 items passed, 74 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  bench        13 of 13 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 119 s
    PASS  slack        45 of 45 items passed, 119 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  gatesim      18 of 18 items passed, 153 s
    PASS  power        4 of 4 items passed, 154 s
    PASS  macros       11 of 11 items passed, 166 s
    PASS  placement    4 of 4 items passed, 174 s
    PASS  routing      6 of 6 items passed, 222 s
    PASS  constrained  19 of 19 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 225 s
    PASS  exceptions   3 of 3 items passed, 228 s
    PASS  sdc          23 of 23 items passed, 228 s
    PASS  ir           2 of 2 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 342 s
    PASS  lvs          11 of 11 items passed, 626 s
    PASS  drc          3 of 3 items passed, 1307 s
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
    lk_clk: 391 nets above the leaf level, met1 180.5 um, met2 266.5 um, met3 23724.5 um, met4 16261.8 um
    hclk: 7 nets above the leaf level, met1 1.8 um, met2 6.6 um, met3 82.7 um, met4 163.4 um
    clearance: 6215 trunk shapes on met3 and met4 measured against 31226 shapes of other nets (of 216553 on those layers), 0 under 0.60 um
    clock_nets: PASS 398 clock nets above the leaf level, clearance measured, no exception
    clock_skew slow: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew fast: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew typical: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included (14 cell and 10 macro arcs)
    derate fast: PASS late derate 1.0500 on cells and 1.1000 on macros, aging absent (14 cell and 10 macro arcs)
    clock-nets-selftest: PASS the check failed and lists clock_lk_clk_452_net without its rule
    clock-nets-pin-selftest: PASS the check failed and lists clock_lk_clk_452_net away from any pin
    clock-nets-clearance-selftest: PASS the check failed and lists "clock_lk_clk_422_net: met4 clearance 0.45 um to clearance_probe at"
    clock-skew-selftest: PASS the skew check failed with the delayed registers latest
    derate-selftest: PASS the check failed, finding 1.05 where 1.134 is due
    own checks passed: scan-shift four-state clock-nets clock-skew derate-check layout-selftest

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (run 37)
     - Release 1.4 (run 43)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - own checks
     - clock-net report fails
     - all pass, layout self-tests included
   * - clock-net report
     - 5 exceptions on 5 of 398 nets: 3 met1 and met2 stretches, one 0.32 um gap between two trunks
     - no exception on 398 nets; 0 of 6,215 trunk shapes under 0.60 um
   * - trunk wire on met1 and met2
     - 253.7 um and 247.0 um
     - 182.3 um and 273.1 um
   * - setup at ss, func
     - +0.154 ns
     - +0.140 ns
   * - hold, worst corner
     - +0.085 ns (ff)
     - +0.085 ns (ff)
   * - setup at ss, shift
     - +5.297 ns
     - +5.337 ns
   * - slew at ss (limit 1.0 ns)
     - none, worst 0.501 ns
     - none, worst 0.501 ns
   * - ``lk_clk`` late arrival at ss
     - 3.089 to 3.454 ns, skew 0.365 ns
     - 3.110 to 3.443 ns, skew 0.333 ns
   * - port registers from the mean arrival at ss (limit 0.5 ns)
     - 0.190 ns
     - 0.194 ns
   * - antenna, routing, DRC, LVS
     - clean
     - clean
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.348%, 0.342%
     - 0.348%, 0.342%
   * - power at tt, ``workload``
     - 124.7 mW
     - 124.7 mW
   * - outline
     - 2879.60 by 1800.64 um
     - 2879.60 by 1800.64 um
   * - cells as placed (taps aside), diodes
     - 24,227 and 6,110
     - 24,227 and 6,123

The final layout has as many cells as that of run r37, 24,227, and differs
in the trunks and the diodes.

What was not checked
--------------------

The ``lk_clk`` insertion delay at ss, 3.443 ns, is within 57 ps of its
3.5 ns limit. Every figure that involves an SRAM rests on the kit's
typical-only view and is an estimate. The ECO stage was not run, since
nothing was left to mend.
