Run 14: make signoff on the merged flow
=======================================

Run 14 is ``make signoff`` in a clean clone of commit b414a32 (the flow of
run 13), with an empty build folder and the default eight threads. The
first sign-off run stopped on the netlist, the finish stage was mended
(commit 4723614), and ``make signoff`` was run again in the same clone after
``git pull``. The content stamps then rebuilt only the finish stage, the
hand-off views and the sign-off; every earlier stage's inputs are the same
in both commits.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to placement
     - 532
     - 4,446 scan flops, 7 chains of 625 on ``lk_clk`` and 71 on ``hclk``;
       the decide region held 5,978 instances in 434 x 434 um; 484 SRAM
       inputs buffered
   * - clock trees
     - 296
     - as run 13: ``lk_clk`` matched to 3.573 ns (274 of 309 leaves
       delayed), ``hclk`` to 1.218 ns; setup +0.043 ns, hold +0.054 ns
   * - route
     - 5,542
     - no global-route overflow; setup -0.322 ns, TNS -4.92 ns on the
       global routes; no router violation; antenna nets 40, 3, 1 and 0
       after the detailed route and each of three rounds; setup -0.168 ns
       and hold -0.054 ns (ff) on the stage's own estimate
   * - finish
     - 260
     - 473 nets renamed apart from instances (second run)
   * - hand-off views and read-back
     - 700 in the nine view sessions, read-back aside
     - all 13 read-back checks pass

The net names
-------------

The first sign-off stopped seven groups on the netlist::

    ERROR rtl    yosys exited with 1: final.v:83829: ERROR: Failed to detect
                 width for identifier \macro_input10299!
    FAIL  parasitics  24 of 22546 loaded nets have no or partial parasitics
                 (unrouted or open?): macro_input10610, macro_input10608, ...

``flow::buffer_macro_inputs`` gave ``insert_buffer`` the same name for the
buffer and its net, so the netlist held an instance and a wire both called
``macro_input10299``, and the SPEF's node names of those nets met the
instance's pins (STA-1652, pin ``macro_input10354:12`` not found). The
finish stage now renames each net that shares its name with an instance,
ahead of the netlist, DEF and extraction. The rtl, structure, crossings,
equiv, gatesim, power, ir and parasitics groups pass in the second run.
The source of the names (the buffer's net name in ``stage.tcl``) is not yet
changed, since that would have rebuilt the whole block.

Sign-off
--------

The second run (``make signoff``, 4,736 s from the finish stage on, the
sign-off itself about 55 minutes with DRC the longest at 3,278 s)::

    SIGNOFF OPEN lock_manager (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 14
   * - setup at ss, func
     - -1.470 ns, 272 endpoints, TNS -181 ns
     - -0.545 ns, 19 of 9385 endpoints, TNS -2.09 ns
   * - clock-pin slew at tt
     - 192.98 ps on 2622 of 4446 pins
     - passes
   * - antenna
     - 43 nets
     - passes
   * - slew at ss (limit 1.0 ns)
     - passes
     - 33 pins, worst 2.531 ns
   * - capacitance at ss
     - passes
     - 1 pin, 116.1 fF against 115.4 fF
   * - routing, DRC, LVS
     - clean
     - clean
   * - IR drop
     - 0.33% and 0.32%
     - 0.35% and 0.34%

The worst setup path is still in the decide stage. It starts at the
window's ``use_deciding[0]`` and ends at ``decided[749]``; its launch leaf
took a ``clkdlybuf4s15_1`` in the matching (0.49 ns), so the launch clock
arrives at 3.62 ns with the late derate::

    clock_lk_clk_660/X (sky130_fd_sc_hd__clkdlybuf4s15_1)  0.4926   3.1995
    clock_lk_clk_155/X (sky130_fd_sc_hd__clkbuf_16)        0.4150   3.6146
    u_core.u_window.use_deciding[0]$_DFF_PN0_/Q           1.2221   4.8438

The slew misses are on long single-load nets that repair buffers drive.
The final DEF shows the router ran most of each on met1::

    net11148 (wire11159 buf_8 to u_registers.lk_clear SCD)
        met1 1869 um, met2 1148 um, met3 186 um, met4 13 um
    net7746  (place7746 buf_6 to _19900_ C1)
        met1 1523 um, met2 1035 um, met3 132 um, met4 14 um

None of them carries a diode. The route stage's last repair judged these
nets on a placement estimate at the routed layer mix of run 10, and met1's
resistance is 5.7 times met3's.

Own checks
----------

``make own-checks`` ran at the end of ``make signoff`` and failed on two::

    SCAN SHIFT PASS: 8 chains, 1314 shifts, 6066 bits compared
    FOUR STATE PASS: no checked output unknown in 300 lk_clk and 185 hclk cycles
    clock_nets: FAIL 424 clock nets above the leaf level, 390 exceptions on 322 nets
    clock_skew slow: FAIL 3 failures
    clock_skew fast: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew typical: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included

At ss the ``lk_clk`` sinks arrive between 3.155 and 4.057 ns late (skew
0.902 ns) and between 2.666 and 3.432 ns early (0.766 ns). The tree stage
had matched the leaves to 3.573 ns on its placement estimate. The latest
sinks are the register block's ``lk_register_up`` (4.057 ns), the reset
synchronizer and the waiter's slot registers (3.919 ns); the earliest are
grant-queue registers and bank 2's SRAM clock (2.666 ns). At tt the skew is
0.504 ns and at ff 0.337 ns, and the clock-pin slew at tt now passes
sign-off, which was the aim of the delay cells.

The clock-net report grew from 160 exceptions on 80 nets (run 10) to 390 on
322 nets. The 274 nets from a delay cell to its leaf are trunks, and most
exceptions are met1 or met2 stretches of 5 to 6 um at a pin, just over the
5 um bound; 10 lie away from any pin.

Open after this run
-------------------

* Setup at ss in the decide stage (-0.545 ns). The ECO stage repairs on
  extracted parasitics but is not in the chain to GDS. Matching should
  leave the leaves that launch the decide stage's worst paths undelayed,
  within the skew limit.
* The slew and capacitance misses. The route stage needs an electrical
  repair that sees routed lengths after the antenna rounds, or the global
  router needs to keep long nets off met1.
* The net name of the SRAM input buffers, at its source.
