Release 1.2 (run 27)
====================

Release 1.2 is ``make signoff`` run as the single target in a clean clone of
commit d277037, with an empty build folder and the default eight threads::

    git clone <repository> rel12 && cd rel12
    mkdir -p /var/cache/lock_manager/rel12_build && ln -s /var/cache/lock_manager/rel12_build build
    make signoff

It started at 18:14 and ended at 19:05, 50 minutes in all, and exited
with 0. The sign-off verdict was SIGNOFF PASS, and every own check passed.

Two earlier starts
------------------

The first start, at commit cba419c, was stopped by hand in its detail
stage (part of run r25). Its trunks stage had inserted 406 diodes where 2
trunks needed one::

    [INFO GRT-0015] Inserted 406 diodes.
    trunks: diodes on 2 trunks

The repair had judged every signal net on a wire built from its guides (run
r25). Commit d277037 leaves only the trunks' guides in place for that repair,
and drops the detail stage's timing summary, which had no global routes to
estimate from.

The second start, run r26, was ``make signoff`` of d277037 in a clone kept
where sign-off finds no copy of the locked limits. It ran through in 50
minutes with SIGNOFF PASS and every own check passing, but its ``lock``
group found nothing to compare and was not applicable::

    SIGNOFF PASS lock_manager: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Run r27 is the same commit in a clone where the group can compare. Every
figure below is run r27's. Run r26 gave the same figures in every other
sign-off group, the same port slacks at hand-off and the same clock-net
report.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 186
     - 14,896 cells synthesized; outline 2864.88 by 1789.76 um; 4,406 scan
       flops in 7 chains of 619 or 620 on ``lk_clk`` and 71 on ``hclk``
   * - clock trees
     - 146
     - 403 trunk nets, as in release 1.1
   * - route (global routes, repair, trunk pass)
     - 334
     - trunk pass: 1,186 pin windows, 403 nets routed, 0 router markers
   * - trunks
     - 78
     - 2 trunks over the antenna ratio, a diode on each, both routed again
       with 401 held (27 windows, 0 markers); 0 antenna nets after
   * - detail
     - 733
     - signal nets round the 403 held trunks; 27 antenna nets after the
       first pass, 0 after one round of 42 diodes; router clean
   * - finish
     - 77
     - extracted setup +0.217 ns at ss, hold +0.007 ns at ff (the flow's
       view, with the aging derate on the fast corner too)
   * - hand-off views
     - 270 in the nine view sessions
     - read-back: all 13 checks pass

Sign-off
--------

The sign-off took 17 minutes, the time of its longest group (DRC). Every
group that applied passed, among them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        45 of 45 items passed, 131 s
    PASS  routing      6 of 6 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 200 s
    PASS  ir           2 of 2 items passed, 249 s
    PASS  lvs          11 of 11 items passed, 573 s
    PASS  drc          3 of 3 items passed, 1044 s
    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``, which is the clone's
only change to its working tree. The clone's ``signoff/pending`` still held
the clock-net row of release 1.1, a key of the project's own that sign-off
does not compare, and the own check that the row stood for passed.
``signoff/pending`` now holds only the cell count.

The own checks then gave::

    SCAN SHIFT PASS: 8 chains, 1304 shifts, 6026 bits compared
    FOUR STATE PASS: no checked output unknown in 300 lk_clk and 185 hclk cycles
    lk_clk: 396 nets above the leaf level, met1 240.4 um, met2 235.5 um, met3 19829.2 um, met4 15537.0 um
    hclk: 7 nets above the leaf level, met1 4.3 um, met2 4.9 um, met3 96.0 um, met4 106.3 um
    clock_nets: PASS 403 clock nets above the leaf level, no exception
    clock_skew slow: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew fast: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew typical: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included (14 cell and 10 macro arcs)
    derate fast: PASS late derate 1.0500 on cells and 1.1000 on macros, aging absent (14 cell and 10 macro arcs)
    own checks passed: scan-shift four-state clock-nets clock-skew derate-check

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (run 21)
     - Release 1.2 (run 27)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - own checks
     - clock-net report fails
     - all pass
   * - clock-net report
     - 154 exceptions on 91 of 403 nets, longest 133.2 um
     - no exception on 403 nets
   * - trunk metal on met1 and met2
     - not recorded
     - 244.7 and 240.4 um, via stacks and pin access only
   * - setup at ss, func
     - +0.131 ns
     - +0.143 ns
   * - hold, worst corner
     - +0.079 ns (ff)
     - +0.080 ns (ff)
   * - slew at ss (limit 1.0 ns)
     - none, worst 0.595 ns
     - none, worst 0.595 ns
   * - ``lk_clk`` late arrival at ss
     - 2.843 to 3.310 ns, skew 0.467 ns
     - 2.848 to 3.316 ns, skew 0.468 ns
   * - port registers from the mean arrival at ss (limit 0.5 ns)
     - 0.319 ns
     - 0.319 ns
   * - antenna, routing, DRC, LVS
     - clean
     - clean
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.343%, 0.326%
     - 0.343%, 0.326%
   * - power at tt, ``workload``
     - 121.2 mW
     - 121.3 mW
   * - cells as placed (taps aside), diodes
     - 21,576 and 5,024
     - 21,576 and 5,015

The placement and the clock trees are release 1.1's, since nothing before
the trunk pass changed. The trunks moved from met1 and met2 onto met3 and
met4. The clock arrivals moved by a few picoseconds, and setup at ss came
out 12 ps higher.

What was not checked
--------------------

The self-tests of the own checks were not rerun on this database, since
``make signoff`` does not run them. The trunks stage repairs the trunks'
antennas in one round only (run r25), which was enough here.
