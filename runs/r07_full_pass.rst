Run 7: first full pass to GDS and sign-off
==========================================

Run 7 built the block from a clean build folder at commit f4c46cc (frozen
RTL, the project's own clock trees, repair margins of 30% on slew and 20%
on capacitance, antenna repair on global routes at a 50% margin) with
``make flow-finish FLOW_DIR=build/flow/r07 FLOW_THREADS=6``, and then ran
the whole sign-off and the own checks on it::

    signoff run signoff/lock_manager.toml -j 8 -D flow=build/flow/r07 --record --out build/signoff/full_r07
    make own-checks FLOW_DIR=build/flow/r07

The flow took 67 minutes, 55 of them in the route stage. Sign-off took
56 minutes (DRC finished last, at 3366 s). The verdict::

    SIGNOFF FAIL lock_manager (not signed off): 23 passed; failed: routing, antenna,
    drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failing item is now in ``signoff/pending`` with its figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Note
   * - clock tree
     - +0.302
     - 0
     - +0.051
     - repaired with a 1.0 ns margin; 20 hold buffers
   * - global route
     - -1.051
     - -138.0
     - -0.013
     - no overflow, 14.7% of the routing resources used
   * - detailed route
     - -1.193
     - -147.1
     - +0.045
     - 2 router violations, 30 antenna nets
   * - sign-off, extracted
     - -0.915
     - -54.13
     - +0.094
     - 188 of 9386 endpoints miss setup

The placement-stage reports of this run were overwritten when a later make
call rebuilt the early stages in the same folder, so placement is left out.
The hold column is the fast corner's.

Sign-off by mode and corner (worst slack, extracted parasitics, one corner a
session):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - -0.915
     - +0.278
   * - func
     - tt_025C_1v80
     - +3.130
     - +0.175
   * - func
     - ff_n40C_1v95
     - +4.044
     - +0.094
   * - shift
     - ss_100C_1v60
     - +5.123
     - +0.284
   * - shift
     - tt_025C_1v80
     - +8.795
     - +0.175
   * - shift
     - ff_n40C_1v95
     - +10.093
     - +0.094

Passed: lock, design, size, structure, equivalence, RTL comparison,
coverage, bench, gate-level runs, mutants, crossings, grid, power, IR drop,
macros, parasitics, placement, corners, exceptions, constrained, SDC, goals
and LVS. Static IR drop was 5.91 mV on VDD (0.33%) and 5.77 mV on VSS.

Failures by class
-----------------

Timing. The worst path runs through decide, from the window's
``use_deciding`` register through the forwarding multiplexer, the tag
compare and the obstacle logic to the waiter's link address::

    3.3568 ^ u_core.u_window.use_deciding[0]$_DFF_PN0_/CLK
    ...
   15.3969 v u_core.u_waiter.stage_chain_link_address[4]$_DFF_PN0_/D
   -0.9147   slack (VIOLATED)

Most of its 12.0 ns is logic and repair buffers. The launch clock arrived
0.58 ns after the capture clock, and 0.24 ns of that came back as
reconvergence pessimism.

Clock pins. ``slew/func/tt_025C_1v80: 483.64 ps (at most 150)``, 3667 of
4446 pins. The leaves of 40 sinks were grouped by count alone and spanned up
to 783 by 323 um. Leaves of at most 30 sinks within 80 um reach at most
0.134 ns on the same placement with leaf wires estimated on met2.

Electrical. ``slew/func/ss_100C_1v60: 996 pins over; worst ...
addr0[3] 1.799 ns``. Of the 1142 lines in the slew report, 960 are
antenna-diode pins: the 5998 diodes went in after the slew repair.

Antenna, routing and DRC. 30 nets over the antenna ratio after routing, the
worst 1584 on met1, which the repair on global routes had not seen. The
router left two met4 spacing markers at a read-data pin of bank 3's way-0
SRAM (``u_core.u_bank3.read_data1[23]``), and DRC shows the same place as
its only marker (``m4.2``). The met3 minimum-area markers of run 5 are gone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 7 chains of 625 and 1 of 71, 6066 bits with no mismatch
   * - four-state
     - pass, no control output unknown in 300 ``lk_clk`` cycles
   * - clock insertion and skew
     - fail at ss: ``lk_clk`` 2.950 to 3.817 ns, skew 0.866 ns; fast 1.3 to
       1.6 ns and typical within both limits
   * - clock-net report
     - fail: 192 exceptions on 43 trunk nets, met1 and met2 stretches of up
       to 25.7 um away from any pin
   * - derate
     - pass, 1.134 on cells and 1.188 on macros at ss, no aging at ff

The own clock tree lowered the latest ``lk_clk`` sink at ss from 4.462 ns
(run 4, the tree builder's trees) to 3.817 ns, and the hold buffers from 183
to 20.

What followed: slew repair at a 50% margin, antenna repair on the routed
wires, and clock leaves limited by span (run 8). The decide-stage timing
and the router's error at the bank-3 pin remain.
