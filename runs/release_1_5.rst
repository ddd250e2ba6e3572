Release 1.5 (run 45)
====================

Release 1.5 is ``make signoff`` run as the single target in a clean clone of
commit 7a71823, with an empty build folder and the default eight threads::

    git clone <repository> rel15 && cd rel15
    mkdir -p /var/cache/lock_manager/rel15_build && ln -s /var/cache/lock_manager/rel15_build build
    make signoff

It started at 14:05 and ended at 15:24, 79 minutes in all, and make ended
with exit status 0. The sign-off verdict was SIGNOFF PASS, and every own
check passed, the new clock-net slew check among them. The RTL, testbench
and constraints are those of release 1.4 (run r43). The clock-tree builder
changed (commit 7a71823, record in ``r44_clock_slew.rst``): the leaf of an
SRAM clock pin sits beside the pin, and the clock gates hang from inverters
of their own. The commit that records this run changes only documents and
two comments of the clock-tree script.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 195
     - 17,222 cells synthesized; outline 2879.60 by 1800.64 um; placement
       setup +0.050 ns at ss (placement estimate)
   * - clock trees
     - 165
     - 13 gates on 4 inverters of their own, leaves matched to 3.449 ns at
       ss; 403 trunk nets; setup +0.565 ns at ss, hold +0.047 ns at ff
   * - route (global routes, repair)
     - 179
     - antenna repair stopped once with GRT-0183 and passed after a full
       global route; two repair rounds, setup +0.142 ns at ss on the
       global-route estimate
   * - trunk pass
     - 319
     - 1,258 pin windows, 5,542 blockages, 403 nets routed, 4 router markers
   * - trunks, round 1
     - 324
     - diodes on 3 trunks, router markers on 1, every trunk routed again:
       1,261 pin windows, 5 router markers, no trunk with a marker or a stretch
   * - trunks, round 2
     - 391
     - diodes on 3 trunks, every trunk routed again: 1,264 pin windows, 3
       router markers, no trunk with a marker or a stretch; settled
   * - trunks, rounds 3 and 4
     - 0
     - not needed
   * - detail
     - 1054
     - signal nets round the held trunks and 7,227 blockages; 0 router
       markers after 20 iterations, 20 nets over the antenna ratio, 28
       diodes, 0 markers and 0 antenna nets after one more round
   * - finish
     - 108
     - extracted setup +0.294 ns at ss, hold -0.003 ns at ff (the flow's
       view, with the aging derate on the fast corner too)
   * - hand-off views
     - 317 in the nine view sessions
     - read-back: all 13 checks pass

Sign-off
--------

The sign-off took about 22 minutes, most of it DRC (KLayout). Every group
that applied passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  bench        13 of 13 items passed, 38 s
    PASS  crossings    8 of 8 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 133 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        45 of 45 items passed, 138 s
    PASS  corners      12 of 12 items passed, 154 s
    PASS  grid         7 of 7 items passed, 165 s
    PASS  placement    4 of 4 items passed, 197 s
    PASS  exceptions   3 of 3 items passed, 223 s
    PASS  clocks       16 of 16 items passed, 223 s
    PASS  constrained  19 of 19 items passed, 223 s
    PASS  sdc          23 of 23 items passed, 224 s
    PASS  power        4 of 4 items passed, 231 s
    PASS  macros       11 of 11 items passed, 233 s
    PASS  routing      6 of 6 items passed, 237 s
    PASS  gatesim      18 of 18 items passed, 237 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  rtl          6 of 6 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 433 s
    PASS  lvs          11 of 11 items passed, 721 s
    PASS  drc          3 of 3 items passed, 1285 s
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
    lk_clk: 396 nets above the leaf level, met1 203.4 um, met2 360.4 um, met3 27232.6 um, met4 21470.1 um
    hclk: 7 nets above the leaf level, met1 2.3 um, met2 6.8 um, met3 93.8 um, met4 170.7 um
    clearance: 7227 trunk shapes on met3 and met4 measured against 36334 shapes of other nets (of 218489 on those layers), 0 under 0.60 um
    clock_nets: PASS 403 clock nets above the leaf level, clearance measured, no exception
    clock_skew slow: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew fast: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_skew typical: PASS insertion within 3.5 ns and skew within 0.6 ns on every clock
    clock_slew func slow: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.3469 ns at clock_lk_clk_464/A
    clock_slew func fast: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.1576 ns at clock_lk_clk_467/A
    clock_slew func typical: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.2115 ns at clock_lk_clk_467/A
    clock_slew shift slow: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.3469 ns at clock_lk_clk_464/A
    clock_slew shift fast: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.1576 ns at clock_lk_clk_467/A
    clock_slew shift typical: PASS 6547 pins on 740 clock nets within 0.500 ns, worst 0.2115 ns at clock_lk_clk_467/A
    derate slow: PASS late derate 1.1340 on cells and 1.1880 on macros, aging included (14 cell and 10 macro arcs)
    derate fast: PASS late derate 1.0500 on cells and 1.1000 on macros, aging absent (14 cell and 10 macro arcs)
    clock-nets-selftest: PASS the check failed and lists clock_lk_clk_466_net without its rule
    clock-nets-pin-selftest: PASS the check failed and lists clock_lk_clk_466_net away from any pin
    clock-nets-clearance-selftest: PASS the check failed and lists "clock_lk_clk_467_net: met4 clearance 0.45 um to clearance_probe at"
    clock-skew-selftest: PASS the skew check failed with the delayed registers latest
    clock-slew-selftest: PASS the check failed and names the weak leaf's registers
    derate-selftest: PASS the check failed, finding 1.05 where 1.134 is due
    own checks passed: scan-shift four-state clock-nets clock-skew clock-slew derate-check layout-selftest

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (run 43)
     - Release 1.5 (run 45)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - clock-net pins over 0.5 ns at ss (``make clock-slew``)
     - 19 of 6,513, worst 0.694 ns (measured on the rebuild of run r44)
     - none of 6,547, worst 0.347 ns
   * - worst clock-net slew at tt and ff
     - 0.477 ns, 0.334 ns
     - 0.212 ns, 0.158 ns
   * - clock-net report
     - no exception on 398 nets; 0 of 6,215 trunk shapes under 0.60 um
     - no exception on 403 nets; 0 of 7,227 trunk shapes under 0.60 um
   * - trunk wire on met1 and met2
     - 182.3 um and 273.1 um
     - 205.7 um and 367.2 um
   * - setup at ss, func
     - +0.140 ns
     - +0.289 ns
   * - hold, worst corner
     - +0.085 ns (ff)
     - +0.052 ns (ss, ``scan_in[4]`` to a scan input)
   * - setup at ss, shift
     - +5.337 ns
     - +5.056 ns
   * - data slew at ss (limit 1.0 ns), sign-off
     - none over, worst 0.501 ns
     - none over, worst 0.212 ns
   * - ``lk_clk`` late arrival at ss
     - 3.110 to 3.443 ns, skew 0.333 ns
     - 2.887 to 3.283 ns, skew 0.396 ns
   * - port registers from the mean arrival at ss (limit 0.5 ns)
     - 0.194 ns
     - 0.228 ns
   * - antenna, routing, DRC, LVS
     - clean
     - clean
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.348%, 0.342%
     - 0.348%, 0.342%
   * - power at tt, ``workload``
     - 124.7 mW
     - 124.7 mW
   * - cells as placed (taps aside), diodes
     - 24,227 and 6,123
     - 24,207 and 5,503

The sign-off's data slew figure covers only data pins, and its worst pin
moved from release 1.4's to an SRAM address input.

What was not checked
--------------------

In the hand-off session at ss, the functional and shift hold of
``scan_in[4]`` is -0.090 ns (``ports_func_ss_100C_1v60.txt``, and the
read-back's worst hold at ss), while sign-off gives +0.052 ns for the same
port with its own extraction and its own reference register for the port
budgets (``acquire_tag[3]`` against ``grant_queue.storage[0][5]`` in the
hand-off session). The difference was not traced. Every figure that involves
an SRAM rests on the kit's typical-only view and is an estimate. The ECO
stage was not run.
