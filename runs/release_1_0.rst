Release 1.0 (run 16)
====================

Release 1.0 is ``make signoff`` run as the single target in a clean clone of
commit 2f6437d, with an empty build folder and the default eight threads::

    git clone <repository> rel && cd rel
    mkdir -p /var/cache/lock_manager/rel2 && ln -s /var/cache/lock_manager/rel2 build
    make signoff

It started at 18:01 and ended at 20:24, 143.5 minutes in all, and exited
with 2 because the sign-off verdict was FAIL and one own check failed.

Two earlier starts of the release did not finish. The first, at commit
c38f9c1, was stopped in its clock stage once run 15 had found the tree's
node in the south strip (commit 9c49c5d). The second, at 9c49c5d, stopped in
the route stage after 24 minutes::

    route: electrical repair round 1, 43 slew and capacitance misses
    [ERROR EST-0104] inconsistent parasitics state

The global-route estimate leaves the resizer's list of changed nets
standing, and the antenna diodes had filled it. A placement estimate ahead
of each global-route estimate clears the list (commit 2f6437d), and the
route stage ran through on a scratch copy of the clock database before the
third start.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 565
     - 4,446 scan flops in 7 chains of 625 on ``lk_clk`` and 71 on
       ``hclk``; the decide region held 5,978 instances
   * - clock trees
     - 426
     - ``lk_clk`` matched to 3.621 ns on global routes (212 of 309 leaves
       delayed), ``hclk`` to 1.243 ns; 350 trunk nets
   * - route
     - 3,294
     - no global-route overflow; the last repair left 43, 5 and 5 slew and
       capacitance misses on the global routes after its three rounds;
       setup -0.449 ns on the first global routes; router clean; 39
       antenna nets after the detailed route and none after one round
   * - finish
     - 210
     - extracted setup -0.136 ns (TNS -0.204 ns) at ss, hold +0.034 ns at ff
   * - hand-off views
     - 631 in the nine view sessions
     - read-back: all 13 checks pass

Sign-off
--------

The sign-off took 51 minutes, DRC the longest at 3,066 s::

    FAIL  electrical   17 of 25 items passed, 286 s
            fail pending/capacitance/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
            fail slew/func/ss_100C_1v60: 5 pins over; worst _19964_/S 1.128 ns (at most 1), ANTENNA_4786/DIODE 1.128 ns (at most 1)
    OPEN  slack        44 of 45 items passed, 288 s
            fail setup/func/ss_100C_1v60: -0.1256 ns (at least 0), acq_stripe[5] to u_core.u_issue.acquire_upper_next[19]$_DFFE_PN0P_/D; 5 of 9385 endpoints miss, by 0.1862 ns in all
    PASS  drc          3 of 3 items passed, 3066 s
    SIGNOFF FAIL lock_manager (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The clone's ``signoff/pending`` was run 14's. Six of its electrical rows
(capacitance at ss, slew at tt and ff, in both modes) had nothing left under
them, and sign-off fails a row under which nothing fails. That is the whole
of the electrical FAIL beyond the 5 slew pins at ss. ``signoff/pending``
was then brought up to this run (commit ea80653) and copied into the clone,
and the electrical and slack groups were judged again on the same build::

    signoff run signoff/lock_manager.toml -j 8 -D flow=build/flow/lock_manager \
        --only electrical,slack --out build/signoff/pending_check

which gave::

    OPEN  electrical   17 of 19 items passed, 121 s
    OPEN  slack        44 of 45 items passed, 121 s
    SIGNOFF PARTIAL lock_manager (not signed off): 0 passed; open: slack, electrical; not run: lock, design, ...

so with the rows up to date every remaining miss of the two groups is on
the pending list. The clone's working tree differs from 2f6437d by that
file and by the ``runs/signoff.csv`` that the sign-off run recorded.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Release 1.0
   * - setup at ss, func
     - -0.545 ns, 19 of 9385 endpoints, TNS -2.09 ns
     - -0.126 ns, 5 of 9385 endpoints, TNS -0.186 ns
   * - hold, worst corner
     - +0.092 ns
     - +0.095 ns (ff)
   * - slew at ss (limit 1.0 ns)
     - 33 pins, worst 2.531 ns
     - 5 pins, worst 1.128 ns
   * - slew at tt and ff
     - 10 and 1 pins
     - none
   * - capacitance at ss
     - 1 pin, 116.1 fF against 115.4 fF
     - none
   * - ``lk_clk`` late arrival at ss (``make clock-skew``)
     - 3.155 to 4.057 ns, skew 0.902 ns
     - 2.911 to 3.315 ns, skew 0.404 ns
   * - clock-net report
     - 390 exceptions on 322 of 424 nets
     - 327 exceptions on 263 of 350 nets
   * - antenna, routing, DRC, LVS
     - clean
     - clean
   * - IR drop
     - 0.35% and 0.34%
     - 0.345% and 0.341%
   * - power at tt
     - 122.6 mW
     - 122.0 mW
   * - cells as placed, diodes
     - 22,148 and 4,350
     - 22,031 and 5,114

The five setup misses are two paths from the ``acq_stripe[5]`` port into
the issue stage and three from the waiter's context SRAM::

    acq_stripe[5]              -> u_core.u_issue.acquire_upper_next[19]  -0.1256
    acq_stripe[5]              -> u_core.u_issue.acquire_upper_next[18]  -0.0524
    u_core.u_waiter.u_context  -> u_core.u_waiter.replay_storage[84]     -0.0042

The port path carries a hold buffer of 1.22 ns on its input::

    hold13103/X (sky130_fd_sc_hd__dlygate4sd3_1)   1.2238   9.4427

and its capture leaf took a ``clkdlybuf4s18_2`` in the matching, so the
capture register is clocked after the mean arrival that the port budget
counts from. The decide stage, where every miss of runs 9 to 14 lay, now
passes.

The five slew misses are all on ``scan_mode``. The net runs 1.34 mm from
its pin at the south edge (x 1445 um) to the reset bypass multiplexers in
the south strip and in the spine, 602 um of it on met3 and 625 um on met4,
with two diodes, and the port drives it alone. Both modes hold
``scan_mode`` by case analysis, so ``buffer_ports`` and the repairs leave
the net out.

Own checks
----------

``make own-checks`` ran at the end and failed on the clock-net report::

    SCAN SHIFT PASS: 8 chains, 1314 shifts, 6066 bits compared
    FOUR STATE PASS: no checked output unknown in 300 lk_clk and 185 hclk cycles
    clock_nets: FAIL 350 clock nets above the leaf level, 327 exceptions on 263 nets
    clock_skew slow: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew fast: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew typical: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included (14 cell and 10 macro arcs)
    derate fast: PASS late derate 1.0500 on cells and 1.1000 on macros, aging absent (14 cell and 10 macro arcs)

The routed tree came out faster than its global-route estimate: the latest
``lk_clk`` sink arrives at 3.315 ns at ss against the 3.621 ns that the
matching worked to. Of the 327 clock-net exceptions, 319 are met1 and met2
stretches at pins, 5.0 to 110.8 um long (median 9.5 um) against the 5 um
that pin access may take, and 8 lie away from any pin.

Views and clock-net report
--------------------------

``make handoff`` wrote the GDS, DEF, abstract LEF, netlist, SPEF and a
Liberty model for each corner, and an SDC for each mode and corner. The
read-back passed all 13 checks, among them::

    lock_manager.lef with sky130_fd_sc_hd.tlef  OpenROAD 26Q2  pass  macro lock_manager 2865.80 x 1792.48 um, 182 signal pins
    lock_manager.gds                            KLayout        pass  top cell lock_manager alone, 2865.80 x 1792.48 um, 528 cells

The clock-net report's summary line is::

    350 clock nets above the leaf level, 327 exceptions on 263 nets

so it does not show the clean result that acceptance asks for.

Not run or not checked
----------------------

* The ECO stage is not part of the chain, so the release has no ECO round.
* The global router wrote a congestion report with one overflowed edge into
  the clone's working folder, under a file name made of
  ``repair_design``'s option names. It was not read further.
* The density of the layout was not checked by sign-off (its note).
