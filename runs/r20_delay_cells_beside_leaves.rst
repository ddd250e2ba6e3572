Run 20: delay cells beside their leaves
=======================================

Run 20 is ``make flow-route`` on commit fa712a5 at eight threads in a
scratch build folder, which adds to run 19's flow that each delay cell of
the clock matching is fixed beside its leaf. The finish stage was run by
hand, then sign-off's electrical, slack and clock groups, and the project's
clock-net report on the final database::

    signoff run signoff/lock_manager.toml -j 8 -D flow=<run 20 folder> --only electrical,slack,clocks --out <folder>
    CLOCK_NETS_DB=<run 20 folder>/final.odb openroad -exit tests/clock_nets.tcl

The placement and tree are run 19's up to the matching (both matched to
3.522 ns at ss), so the changes are the moved pairs and what followed
from them. Sign-off gave::

    fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row lock_manager:slack:setup/func/ss_100C_1v60: remove the row
    fail slew/func/ss_100C_1v60: 2 pins over; worst _14123_/B1 1.116 ns (at most 1), _14122_/Y 1.115 ns (at most 1)
    PASS  clocks       16 of 16 items passed, 151 s
    figures: period_ns=12.5 setup_slack_ns=0.068019 hold_slack_ns=0.081871

Setup at ss passes, with the replay-buffer path of run 19 as the worst at
+0.068 ns. The slew miss is one net, from a ``nand2_1`` in the decide
area to an ``o21ai_1`` 155 um away, which the global routes put at
0.99 ns, just under the limit. As in run 19 the last electrical round saw
no miss and repaired nothing (fixed by commit 4636f71).

.. list-table::
   :header-rows: 1

   * - Clock-net report
     - Release 1.0
     - Run 20
   * - trunk nets
     - 350
     - 358
   * - exceptions
     - 327 on 263 nets
     - 158 on 87 nets
   * - on nets of delay cells
     - 180
     - 0
   * - on nets of inverters, root buffer and gates
     - 147
     - 158
   * - longest stretch
     - 110.8 um
     - 815.1 um

The pairs now meet pin to pin, and no delay-cell net is left in the report.
The longest stretch is new. ``clock_lk_clk_372_net`` joins an inverter
above the south SRAM row to one in the south strip. Its first global route
in the route stage ran on met4 down the channel beside the waiter links
SRAM and on met3 along the strip, as the trunk rule asks. The route stage's
legalization then moved both inverters by 3 to 5 um, and the incremental
global route of the next round took the net 500 um down the channel on met2
and 300 um along the strip on met1, where the detailed router followed it.
Commit f7168e1 fixes every tree cell in place at the end of the clock
stage, so that later legalization leaves the trunks alone.

Detailed routing ended with no violation and no antenna net. Hold at ff
(+0.082 ns) and the port-register skew pass. Nothing else of sign-off was
run on this database.
