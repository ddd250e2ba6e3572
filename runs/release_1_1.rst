Release 1.1 (run 21)
====================

Release 1.1 is ``make signoff`` run as the single target in a clean clone of
commit da4cffb, with an empty build folder and the default eight threads::

    git clone <repository> rel && cd rel
    mkdir -p /var/cache/lock_manager/rel4 && ln -s /var/cache/lock_manager/rel4 build
    make signoff

It started at 23:37 and ended at 01:39, 122 minutes in all, and exited with
2 because one own check, the clock-net report, failed. The sign-off verdict
was SIGNOFF PASS.

An earlier start of the release, at commit b6ee584, stopped in its clock
stage after 9 minutes::

    clock: lk_clk delay cells beside their leaves: 266, left where they were: 0
    [ERROR GRT-0183] Net clock_lk_clk_259_net: heap underflow during 3D maze routing.

The delay cells had been moved beside their leaves inside the incremental
global route of the matching, and on the placement of the new RTL (commit
537365c) the router failed on one trunk. Commit da4cffb moves them after that
route is closed. Before the second start, the clock stage ran through on a
scratch copy of the first start's placement, and a full global route of its
database passed (worst setup -0.18 ns on the estimate, as the route stage
then found too).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 376
     - 14,896 cells synthesized; outline 2864.88 by 1789.76 um, 45.98% at
       the floorplan; 4,406 scan flops in 7 chains of 619 or 620 on
       ``lk_clk`` and 71 on ``hclk``; the decide region held 5,894 instances
   * - clock trees
     - 320
     - ``lk_clk`` matched to 3.531 ns on global routes (266 of 298 leaves
       delayed, each delay cell placed against its leaf), ``hclk`` to
       1.228 ns; 403 trunk nets; 167 more tree cells fixed in place
   * - route
     - 3,335
     - first global routes -0.179 ns (TNS -0.58 ns) at ss; setup repair on
       them to +0.100 ns on its own estimate; the last rounds found 58 and
       then 0 slew and capacitance misses, and left +0.058 ns on the global
       routes before the detailed route; router clean, no antenna net after
       the first detailed route
   * - finish
     - 149
     - extracted setup +0.193 ns at ss, hold +0.009 ns at ff (the flow's
       view, with the aging derate on the fast corner too)
   * - hand-off views
     - 559 in the nine view sessions
     - read-back: all 13 checks pass

Sign-off
--------

The sign-off took about 38 minutes, the time of its longest group (DRC,
2,264 s), and every group passed::

    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        45 of 45 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 359 s
    PASS  lvs          11 of 11 items passed, 1247 s
    PASS  drc          3 of 3 items passed, 2264 s
    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone's ``signoff/pending`` held only the project's own rows, so no
sign-off miss was excused. The run recorded its figures in
``runs/signoff.csv``, which is the clone's only change to its working tree.

The own checks then gave::

    SCAN SHIFT PASS: 8 chains, 1304 shifts, 6026 bits compared
    FOUR STATE PASS: no checked output unknown in 300 lk_clk and 185 hclk cycles
    clock_nets: FAIL 403 clock nets above the leaf level, 154 exceptions on 91 nets
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included (14 cell and 10 macro arcs)
    derate fast: PASS late derate 1.0500 on cells and 1.1000 on macros, aging absent (14 cell and 10 macro arcs)
    own checks failed: clock-nets

``make clock-skew`` passed at every corner (``lk_clk`` late arrival 2.843
to 3.310 ns at ss, skew 0.467 ns; 0.226 ns at tt and 0.155 ns at ff;
``hclk`` at most 1.223 ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run 16)
     - Release 1.1 (run 21)
   * - sign-off verdict
     - SIGNOFF FAIL (stale pending rows), OPEN with them updated
     - SIGNOFF PASS
   * - setup at ss, func
     - -0.126 ns, 5 of 9385 endpoints, TNS -0.186 ns
     - +0.131 ns
   * - hold, worst corner
     - +0.095 ns (ff)
     - +0.079 ns (ff)
   * - slew at ss (limit 1.0 ns)
     - 5 pins, worst 1.128 ns
     - none, worst 0.595 ns
   * - ``lk_clk`` late arrival at ss
     - 2.911 to 3.315 ns, skew 0.404 ns
     - 2.843 to 3.310 ns, skew 0.467 ns
   * - port registers from the mean arrival at ss (limit 0.5 ns)
     - 0.106 ns
     - 0.319 ns
   * - clock-net report
     - 327 exceptions on 263 of 350 nets, longest 110.8 um
     - 154 exceptions on 91 of 403 nets, longest 133.2 um
   * - antenna, routing, DRC, LVS
     - clean
     - clean
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.345%, 0.341%
     - 0.343%, 0.326%
   * - power at tt, ``workload``
     - 122.0 mW
     - 121.2 mW
   * - cells as placed (taps aside), diodes
     - 22,031 and 5,114
     - 21,576 and 5,024

The outline is 0.9 um narrower and 2.7 um lower than release 1.0's, because
the floorplan follows the synthesized area at 46%, and the replay buffer no
longer stores a 20-bit ``upper_next`` field in each of its two entries
(14,896 cells synthesized against 15,411).
The die area, 5.127 mm2, stays within the specification's goal, which sign-off
checked.

Not signed off
--------------

The clock-net report still fails. Of its 154 exceptions, 148 are met1 and
met2 stretches of 5 to 133 um at pins of the tree's inverters (115), its
``clkbuf_16`` buffers (21) and the clock gates (12), and 6 lie away from any
pin. No delay-cell net is left among them. The block is therefore not signed
off under the statement of work, which asks that the project's own checks
pass as well. The row stands in ``signoff/pending`` with this figure.
