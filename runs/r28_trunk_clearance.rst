Runs 28 to 31: trunk clearance, and the mended RTL
==================================================

The statement of work wants the clock trunks on met3 and met4 at double width
and double spacing. The trunk rule gave them both while they were routed, but
the detail stage then routed every signal net round the trunks held as
special wiring. The detailed router adds a net's rule spacing only to shapes
that are not fixed, so it kept other nets just the layer's 0.3 um from a held
trunk. The clock-net report checked the spacing that the rule declares and
did not measure what was routed. These runs measure it, keep it, and carry
the RTL repairs of release 1.3 through the flow.

Run 28: release 1.2 measured
----------------------------

Run 28 is ``make flow-finish`` of commit 8ea62c2 (release 1.2) in ``build/``,
with eight threads while other runs shared the machine. Every stage gave
release 1.2's figures again (finish: setup +0.217 ns at ss, hold +0.007 ns
at ff, the flow's view). The clock-net report with the clearance measurement
of commit cca1020 then failed::

    clearance: 5328 trunk shapes on met3 and met4 measured against 26525 shapes of other nets (of 204433 on those layers), 1168 under 0.60 um
    403 clock nets above the leaf level, clearance measured, 356 exceptions on 79 nets

.. list-table::
   :header-rows: 1

   * - Clearance (um)
     - met3
     - met4
   * - 0.30 to 0.35
     - 75
     - 0
   * - 0.35 to 0.45
     - 26
     - 0
   * - 0.45 to 0.50
     - 86
     - 122
   * - 0.50 to 0.55
     - 46
     - 1

All 356 are signal wires (202) and vias (154) of 320 nets beside trunk wire
segments. None is against the power grid, a port pin, a macro pin or a trunk
via enclosure. The 75 closest are corner to corner. On the trunks stage's
database, before the signal nets are routed, the same measurement finds none,
so the signal route made every one of them.

Run 29: mended RTL, first flow
------------------------------

Run 29 is ``make flow-finish`` of commit 0dc2762 (the retry guard and issue
turn repairs and the depth guard) with the blockages described under run 30,
in a copy of the tree. Synthesis gave 17,186 cells (14,896 before, the slot
marks of the retry guard), and the outline grew to 2878.68 by 1797.92 um. The
global-route estimate at ss was -0.063 ns, on ``gnt_ready`` to ``acq_ready``::

    6.25    9.76 ^ input external delay
    0.25   10.02 ^ gnt_ready (in)
    ...
    0.72   13.97 ^ _23121_/Y (sky130_fd_sc_hd__a2111oi_2)
    ...
                14.81   data arrival time
                -0.06   slack (VIOLATED)

The new turn terms had joined the last gates behind the 6.25 ns input.
Commit 049f5e7 works out both outcomes of the accepted acquire and of the
sent grant first, so that the port inputs only choose.

Its detail stage reached 1,220 router markers at the fourth iteration, as
run 28 did (920), but then held between 2 and 6 shorts on met1 from the
eighth iteration on. One worker of the 57th iteration ran alone for more than
20 minutes, and the run was stopped there by hand. The markers were not
located, since the router writes its report only at the end.

Run 30: blockages on run 28's trunks
------------------------------------

Commit 345d959 makes ``trunk::hold`` put a blockage on each held trunk shape
on met3 and met4, grown by the layer's spacing, which the router keeps from a
blockage as from any fixed shape. ``trunk::release`` removes them. Run 30 is
the detail and finish stages of that commit, by hand, on run 28's trunks
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 30
   * - blockages round held trunks
     - none
     - 5,328
   * - router markers, first pass by iteration
     - 13618, 5071, 4431, 920, 220, 98, 10, 7, 7, 0
     - 14202, 5164, 4266, 747, 208, 77, 16, 10, 1, 1, 0
   * - antenna nets after the first pass, diodes, after one round
     - 27, 42, 0
     - 29, 44, 0
   * - clock-net report
     - 356 exceptions on 79 nets
     - no exception, 0 of 26,474 nearby shapes under 0.60 um
   * - setup at ss, hold at ff (finish, flow's view)
     - +0.217, +0.007 ns
     - +0.223, +0.009 ns

The blockages cost nothing measurable in routing or timing on this
placement.

Run 31: the slot marks' write
-----------------------------

Run 31 is ``make flow-finish`` of commit 049f5e7 with the blockages. Its
global-route estimate at ss was -0.809 ns with a total of -243 ns, on the
retry guard's slot marks::

    0.87    4.26 ^ u_core.u_waiter.append_slot[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    1.32    6.29 v _13548_/X (sky130_fd_sc_hd__mux4_2)
    ...
    0.91   15.35 v _20103_/X (sky130_fd_sc_hd__mux2_1)
   15.35   data arrival time  (u_core.u_waiter.room_marked[222]$_DFFE_PN0P_/D)
   -0.81   slack (VIOLATED)

Each mark was written only when it changed, so the write enable of every mark
waited for the 512-way read of the slot's old mark. Run 29 had the same logic
and closed it to -0.063 ns after repair, which shows how little margin the
structure left. The run was stopped there. Commit 19094d1 writes the mark
whatever its old value (1 when a request meets a full set, 0 when it is
granted), and the read now only decides whether the count moves.

Run 32 and run 33: the repair round and the slot lists
-------------------------------------------------------

Run 32 is ``make flow-finish`` of commit 19094d1. Its route stage ended at
-0.883 ns on the global-route estimate, on a decide path into the window:
the setup repair of the first round had reached +0.154 ns, and the
electrical repair after it put three wire buffers into the path, placed
100 um round a 20 um hop::

    0.48   13.83 ^ wire14021/X (sky130_fd_sc_hd__buf_2)   at (1291.7, 805.1)
    0.43   14.26 ^ wire14020/X (sky130_fd_sc_hd__buf_2)   at (1397.5, 843.2)
    0.44   14.70 ^ wire14019/X (sky130_fd_sc_hd__buf_2)   at (1341.4, 922.1)

No slew or capacitance miss was left, so no second round ran. Commit 5dbe59f
runs a round also while setup misses at ss. Run 33 is run 32's build again
from the clock stage with that change: rounds 2 and 3 ran, and the stage
ended at -0.102 ns on the slot lists' length path (one list's length through
its "more than one element" compare, the replay fetcher's choice and the
free list's refill into another list's length). Commit 5b26c6e keeps the
empty and single flags of each list in flops.

Both runs' trunks stages gave two trunks a diode and routed them again beside
the held trunks for all 64 iterations without clearing their last markers,
for example in run 32::

    violation type: Short
        srcs: net:clock_lk_clk_299_net net:clock_lk_clk_571_net
        bbox = (1211.5700, 923.3100) - (1212.6300, 923.4000) on Layer met3

Trunk 299 feeds the delay cell ``clock_lk_clk_571`` (``clkbuf_1``), whose
output trunk 571 feeds the leaf beside it. ``clkbuf_1`` has its input on
the right, so its input pin sat 0.5 um from the leaf's input. Commit dae7087
mirrors such delay cells, and commit 52910d1 routes again every trunk with a
pin within 3 um of those that the trunks stage routes again. The same
neighbour rule on run 32's trunk pass, without the mirroring, still left 3
markers.

Runs 34 and 35: the global router stops
---------------------------------------

Run 34 is ``make signoff`` of commit 52910d1 in a clean clone. It stopped in
the route stage's antenna repair::

    [INFO GRT-0015] Inserted 468 diodes.
    [INFO GRT-0009] rerouting 172 nets.
    [ERROR GRT-0183] Net clock_lk_clk_300_net: heap underflow during 3D maze routing.

Run 35, the clock and route stages of 52910d1 on run 33's placement, stopped
in the same place on ``clock_lk_clk_294_net``, a net with no mirrored cell.
With ``-diode_only`` the repair passed on run 35's clock database and stopped
on run 34's, on ``net8562``, a two-pin signal net from above the south SRAM
row to a register below it. Jumpers are therefore not the cause. Commit
9086596 takes the repair up again after a full global route, which routes
such nets.

Run 36: the route and trunks stages of 9086596
----------------------------------------------

Run 36 is the route and trunks stages of commit 9086596 on run 34's clock
database, by hand with eight threads, as a preview of the release run. The
antenna repair stopped once and passed after the full global route::

    route: antenna repair stopped, attempt 1: GRT-0183
    route: repair round 1, 105 slew and capacitance misses, setup worst -0.003 ns at ss
    route: repair round 2, 0 slew and capacitance misses, setup worst 0.095 ns at ss
    trunks: 398 nets routed, 0 router markers

The trunks stage gave 4 trunks a diode and routed 29 again with their
neighbours, and one marker stayed, between a clock gate's input trunk and its
output trunk::

    violation type: Metal Spacing
        srcs: net:u_core.u_bank2.access_clk net:clock_lk_clk_434_net
        bbox = (1672.0300, 945.6000) - (1672.6300, 945.9200) on Layer met3

The clock-net report on the trunk pass's database already listed four
stretches off met3 and met4 (2.1 and 4.2 um away from any pin, 5.6 and
6.7 um at a pin), and on the trunks stage's database five exceptions: three
of those stretches and the 0.32 um clearance of that marker, once from each
side.
