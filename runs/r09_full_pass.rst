Run 9: full pass with the flow as committed
===========================================

Run 9 built the block from a clean build folder at commit a7409f6, which is
the flow as it stands: slew repair at a 50% margin, clock leaves of at most
30 sinks within 80 um and up to 12 nodes a level, and antenna repair on
global routes only. Then the whole sign-off, the own checks and the hand-off
views ran on it::

    make flow-finish FLOW_DIR=build/flow/r09
    signoff run signoff/lock_manager.toml -j 10 -D flow=build/flow/r09 --record --out build/signoff/full_r09
    make own-checks FLOW_DIR=build/flow/r09

The flow took 40 minutes, 29 of them in the route stage. Up to the first
detailed route it repeated run 8 exactly. Sign-off took 47 minutes, DRC
last. The verdict::

    SIGNOFF FAIL lock_manager (not signed off): 23 passed; failed: clocks; open: routing,
    antenna, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` was rewritten for this run while it ran, so the clocks
check still found the row of run 7's clock-pin slew, which no longer fails,
and no row for the port skew. With the rows as they now stand, a rerun of
the failing groups (``--only routing,antenna,slack,clocks,electrical``) gave
OPEN for each; DRC was not rerun. LVS passed, and DRC found one marker,
``m4.2`` at (2660.11, 579.45), the bank-3 SRAM pin of the router's markers.

Results against run 7
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9
   * - setup at ss, func (ns)
     - -0.915, 188 endpoints, TNS -54.13
     - -0.828, 249 endpoints, TNS -61.72
   * - setup at tt and ff, func (ns)
     - +3.130, +4.044
     - +3.149, +4.196
   * - setup in shift, worst (ns)
     - +5.123
     - +5.325
   * - hold, worst (ns)
     - +0.094 (ff)
     - +0.065 (ss)
   * - clock-pin slew at tt (sign-off)
     - 483.64 ps, 3667 of 4446 pins over 150 ps
     - within 150 ps
   * - port registers' skew at ss
     - within 0.5 ns
     - 0.720 ns, 3 of 413 registers over
   * - pins over the slew limit at ss
     - 996 (960 on diodes), worst 1.799 ns
     - 289, worst 1.637 ns
   * - antenna nets after routing
     - 30, worst ratio 1584
     - 30, worst ratio 412
   * - router markers
     - 2 at a bank-3 SRAM pin
     - the same 2
   * - ``lk_clk`` insertion at ss (own check)
     - 2.950 to 3.817 ns
     - 3.144 to 4.451 ns
   * - ``lk_clk`` skew at ss and tt (own check)
     - 0.866 ns, and within 0.6 ns at tt
     - 1.307 and 0.628 ns
   * - clock-net report exceptions
     - 192 on 43 nets
     - 485 on 53 nets
   * - static IR drop
     - 0.33% and 0.32%
     - 0.33% and 0.33%
   * - cells as placed
     - 19,148 and 5,998 diodes
     - 19,900 and 3,799 diodes

The span limit on the leaves cured the clock-pin slew, and the wider slew
margin took two thirds of the slew misses away. The price is paid at the
gated bank registers: each bank's read-data gate now drives three leaves,
and those registers arrive up to 0.7 ns after the mean at ss, which the
port-skew check and the own skew check both show::

    fail port_skew/func/ss_100C_1v60/lk_clk: 0.72026 ns (at most 0.5), u_core.memory_way1[51]$_DFF_PN0_/CLK at 4.041, mean 3.321

The decide stage still sets the worst setup path, now ending at the
window's decided words (``u_core.u_window.decided[793]``).

Open after this run: the decide-stage timing, the gated branches of the
clock tree (a gate for each way, or leaves balanced by wire length), the
diodes that come after the slew repair, the 30 antenna nets, the clock
trunks' met1 and met2 stretches, and the router's error at the bank-3 pin.
