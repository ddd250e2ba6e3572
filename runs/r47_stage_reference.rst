Run r47: the flow's repairs on the new port budgets
===================================================

Run r47 was ``make signoff`` in a clean clone of commit 20845e5, which
moved the pick of the port-budget register after the parasitics in the
hand-off sessions and in every stage of the flow (run r46). Synthesis,
floorplan and placement came out as in release 1.5. The run was stopped
during the sign-off's DRC, once the results below were in, so its own
checks did not run.

What came out
-------------

The clock stage's repairs now counted the port budgets from a register
picked on the placement estimate, and the route stage's from one picked on
the global routes. The repairs took other turns from there. The route
stage's antenna repair stopped twice with GRT-0183, and its three repair
rounds did not close setup on the global routes::

    route: repair round 1, 89 slew and capacitance misses, setup worst -0.269 ns at ss
    route: repair round 2, 0 slew and capacitance misses, setup worst -0.159 ns at ss
    route: repair round 3, 0 slew and capacitance misses, setup worst -0.126 ns at ss
    5_route_estimate slow: setup worst -0.089 ns, total -0.147 ns; hold worst 0.252 ns, total 0.000 ns

Release 1.5 (run r45) had two rounds and +0.142 ns there. Extraction made
the path worse, and sign-off failed on it::

    FAIL  slack        44 of 45 items passed, 133 s
        fail setup/func/ss_100C_1v60: -0.18949 ns (at least 0), u_core.u_waiter.wake_state[0]$_DFF_PN1_/Q
             to u_core.u_waiter.u_links.u_macro/addr1[4]; 1 of 10338 endpoints miss, by 0.1895 ns in all

The path ends on a read-address pin of the waiter link SRAM. Its last
1.44 ns are a wire from ``place7877`` at (1335, 661) to the pin at
(1781, 244), through ``wire14061`` at (1529, 590) and ``wire14060`` at
(2363, 533), 570 um east of its only load, ``macro_input11380`` beside the
pin. The two wire nets ran 827 um and 576 um on met1. Every repair round
reported ``Unable to repair all setup violations`` with this endpoint the
worst.

The trunks stage did not settle either. Each of its four rounds routed
``clock_lk_clk_370_net`` with the same 1.52 um of met2 at (1481.8, 644.3),
between two via stacks of its own and across the pin window of
``clock_lk_clk_362``, where the trunk had run on met3 on both sides. The
clock-net report then had its exception::

    clock_nets: FAIL 403 clock nets above the leaf level, clearance measured, 1 exceptions on 1 nets

The hand-off read-back passed all 19 lines, the six new reference-register
lines among them.

Fix
---

The trunks stage now keeps the met1 and met2 shapes of every stretch away
from a pin that a check of the stage finds, and blocks them, grown by
0.5 um, for every later route of the stage (commit f2efb25). A round-2
session on r47's round-4 database, with that blockage, routed every trunk
with no stretch and no trunk marker::

    trunks: 1 stretches away from pins blocked
    trunks: 403 nets routed, 2 router markers
    trunks: 0 trunks with router markers, 0 with stretches off the trunk layers

The setup miss was not closed here. An attempt to time the path again with
its two wire buffers removed stopped with an OpenSTA assertion before it
reported, and no further one fitted in the session. The repairs of the
clock and route stages were therefore given back the register that the SDC
picks ahead of their estimates, as in release 1.5, while their summaries,
the finish stage and the hand-off keep the pick on the parasitics. The
repairs then count the port budgets from a register whose distance from
the mean was not measured in the stages (the same pick on the final
database lay 0.155 ns from it at ss, run r46), which the integration notes
list as an open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run r45)
     - Run r47
   * - route stage, setup at ss on the global routes
     - +0.142 ns after two rounds
     - -0.089 ns after three rounds
   * - sign-off setup at ss, func
     - +0.289 ns
     - -0.189 ns, one endpoint
   * - trunks stage
     - settled in round 2
     - not settled after four rounds, one stretch
   * - clock-net report
     - no exception
     - 1 exception
   * - hand-off read-back
     - 13 lines pass (no reference check)
     - 19 lines pass
