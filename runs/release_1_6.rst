Release 1.6 (run 48)
====================

Release 1.6 is ``make signoff`` run as the single target in a clean clone of
commit f2efb25, with an empty build folder and the default eight threads::

    git clone <repository> rel16b && cd rel16b
    mkdir -p /var/cache/lock_manager/rel16b_build && ln -s /var/cache/lock_manager/rel16b_build build
    make signoff

It started at 20:59 and ended at 22:27, 88 minutes in all, and make ended
with exit status 0. The sign-off verdict was SIGNOFF PASS, and every own
check passed, the hand-off self-test among them. The RTL, testbench and
constraints are those of release 1.5 (run r45). The hand-off sessions now
read the SPEF ahead of the constraints, each hand-off SDC names its
reference registers, and the read-back checks them (commit 20845e5, record
in ``r46_port_reference.rst``). The trunks stage blocks a stretch away from
any pin in its later rounds (commit f2efb25, record in
``r47_stage_reference.rst``), which this run did not need. The repairs of
the clock and route stages are those of release 1.5, and the final database
came out byte for byte as release 1.5's (``final.odb``, same MD5 sum), so
every layout and sign-off figure is release 1.5's. The commit that records
this run changes only documents.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, global placement with scan, placement
     - 254
     - as release 1.5
   * - clock trees
     - 223
     - ``4_cts.odb`` equal to release 1.5's; the summary, now on the
       register nearest the mean with the placement estimate, gives hold
       +0.050 ns at ff (release 1.5: +0.047 ns)
   * - route (global routes, repair)
     - 234
     - antenna repair stopped once with GRT-0183 and passed after a full
       global route; two repair rounds, setup +0.142 ns at ss on the
       global-route estimate; ``5_repair.odb`` equal to release 1.5's
   * - trunk pass, trunks rounds 1 and 2
     - 419, 387, 482
     - as release 1.5; settled in round 2, no stretch blocked
   * - detail
     - 1016
     - 0 router markers, 0 antenna nets
   * - finish
     - 99
     - extracted setup +0.294 ns and hold +0.054 ns at ss, hold -0.011 ns
       at ff (the flow's view, with ss and ff in one session and the aging
       derate on ff too); release 1.5's summary gave hold +0.089 ns at ss
   * - hand-off views
     - 315 in the nine view sessions
     - read-back: all 19 lines pass

Sign-off
--------

The sign-off took about 22 minutes, most of it DRC (KLayout). Every group
that applied passed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 26 s
    PASS  bench        13 of 13 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  crossings    8 of 8 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        45 of 45 items passed, 100 s
    PASS  corners      12 of 12 items passed, 115 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  antenna      1 of 1 items passed, 129 s
    PASS  power        4 of 4 items passed, 168 s
    PASS  placement    4 of 4 items passed, 206 s
    PASS  macros       11 of 11 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  constrained  19 of 19 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 216 s
    PASS  sdc          23 of 23 items passed, 217 s
    PASS  gatesim      18 of 18 items passed, 218 s
    PASS  routing      6 of 6 items passed, 254 s
    PASS  ir           2 of 2 items passed, 274 s
    PASS  rtl          6 of 6 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 402 s
    PASS  lvs          11 of 11 items passed, 719 s
    PASS  drc          3 of 3 items passed, 1328 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lock_manager: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``, which came out
unchanged from release 1.5.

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
    clock-skew-selftest: the sink count names u_registers.u_slave.held_address\[6\]$_DFFE_PP_/CLK
    clock-skew-selftest: PASS the skew check failed with the delayed registers latest
    clock-slew-selftest: PASS the check failed and names the weak leaf's registers
    derate-selftest: PASS the check failed, finding 1.05 where 1.134 is due
    handoff-selftest: PASS the read-back failed on a port that does not exist, a reference register away from the mean, a second top cell and a group left open
    own checks passed: scan-shift four-state clock-nets clock-skew clock-slew derate-check layout-selftest handoff-selftest

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5 (run 45)
     - Release 1.6 (run 48)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``lk_clk`` register of the ss hand-off views, from the mean
     - ``u_grant_queue.storage[0][5]``, 0.155 ns
     - ``u_waiter.g_list[3].u_list.length[5]``, 0.000 ns
   * - hand-off hold at ss, tt, ff
     - -0.090, +0.152, +0.048 ns
     - +0.052, +0.137, +0.072 ns
   * - sign-off hold, worst
     - +0.052 ns (ss)
     - +0.052 ns (ss)
   * - hand-off setup slack of the ``acq_*`` and ``rel_*`` inputs at ss
     - +1.079 ns
     - +0.910 ns
   * - hand-off setup slack of ``gnt_valid`` and ``gnt_tag`` at ss
     - +3.541 ns
     - +3.710 ns
   * - hand-off read-back
     - 13 lines pass
     - 19 lines pass, the six reference-register lines among them
   * - finish summary, hold at ss
     - +0.089 ns
     - +0.054 ns
   * - sign-off setup at ss, clock-net report, clock-net slew, IR, power, cells
     - +0.289 ns; no exception; worst 0.347 ns; 0.348% and 0.342%; 124.7 mW; 24,207 and 5,503 diodes
     - the same

What was not checked
--------------------

The repairs of the clock and route stages still count the port budgets from
the register that the SDC picks ahead of their estimates (run r47 shows what
the pick on the estimates gave). Every figure that involves an SRAM rests on
the kit's typical-only view and is an estimate. The ECO stage was not run.
