Run 10: clock trees designed from the top
=========================================

Run 9's ``lk_clk`` tree reached its sinks between 3.144 and 4.451 ns at the
slow corner, against 3.5 ns, with 1.307 ns of skew. Its own report showed
why. The root buffer drove 0.26 pF of trunk, the next two levels 0.31 to
0.38 pF each, and every ``clkbuf_16`` took 0.6 to 0.85 ns at
ss_100C_1v60 with the derate. The clock gates stood in for a buffer at the
level above the leaves but were placed at the centre of leaves spread over
a bank column::

    u_core.u_bank1.u_access_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      fanout 15   cap 0.234   slew 1.053   delay 1.121

Trees tried on run 9's placed database
--------------------------------------

Each variant was built by a scratch copy of the tree script on
``3_place.odb`` of run 9, legalized, and timed at the slow corner with
placement estimates of the wires and the flow's derates. The same run 9
tree, read from its ``4_cts.odb``, gave 2.923 to 4.061 ns with the wires
taken at met4's resistance and capacitance and 3.303 to 4.461 ns at met3's.
Its extracted figure was 3.144 to 4.451 ns, close to the met3 estimate, so
the variants below were judged at met3.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
   * - run 9's tree, read back (met3 estimate)
     - 3.303 to 4.461
     - 1.158
   * - the tool's ``clock_tree_synthesis``, ``clkbuf_16`` and ``clkbuf_8``,
       clusters of 30 within 100 um, balanced levels
     - 4.741 to 5.994
     - 1.252
   * - binary inverter tree, buffer branches, gates at the branch level
     - 3.032 to 3.902
     - 0.869
   * - inverter branches, gates two levels above them (leaves of 24 within
       100 um, branches of 8 within 500 um)
     - 2.830 to 3.504
     - 0.675
   * - the same with the leaves matched
     - 3.002 to 3.501
     - 0.500

Inverters pay off because a ``clkinv_16`` at 0.1 to 0.2 pF takes 0.15 to
0.3 ns at the slow corner, against 0.45 to 0.5 ns for a ``clkbuf_16``. The
gates stopped being the latest sinks once they hung two levels above the
branches, where a gate (0.55 ns) takes the place of an inverter and a
branch. Making a leaf's buffer smaller did not slow it, since a small buffer
also lightens its own driver, so the matching uses clock delay buffers.

Flow
----

Run 10 built the block from an empty build folder with the new trees
(commit 9f50f5b) and the route stage of commit 4e3c6dd::

    make flow-route FLOW_DIR=build/flow/r10 FLOW_THREADS=6

Synthesis, floorplan and placement repeated run 9 exactly. The tree stage
took 564 s, 114 s of them in the matching, and gave 2.967 to 3.501 ns and
0.534 ns of skew at placement (met3 estimate), and setup +0.095 ns at ss
after its repair.

The route stage first failed twice with ``EST-0104 inconsistent parasitics
state``, when the electrical repair ran on global routes that the antenna
repair had just edited. The stage now repairs once on the first global
routes, as before, and once more after the diodes, on a placement estimate
inside an incremental global route. That second repair found 14 slew and 2
capacitance violations and inserted 14 buffers. The detailed router ended
with no violation (1763 s for the stage). The bank-3 SRAM pin where run 9's
router left 2 markers is clean in this run.

The ECO stage, then placed between route and finish, did not reach a
database. Its repair on the extracted parasitics took setup at ss from
-1.470 to -0.642 ns (on parasitics that mixed the extraction with
estimates for the changed nets). Legalization then stopped with
``DPL-0036``, first with every unchanged cell locked and then with the fill's
decap cells still in the rows, which ``remove_fillers`` keeps. With those
out, rerouting only the changed nets stopped with ``DRT-1010``
(non-orthogonal wires at a bank-3 SRAM's data pins and on reset nets that
the round had not touched). Rerouting every net went through, but the
antenna round on the routed wires then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the ECO stage is out of the chain again and finish reads the routed
database. The finish stage and sign-off ran on a copy of run 10's routed
database (``build/flow/r10n``, where ``5_eco.odb`` was a byte copy of
``5_route.odb`` for the finish script of that moment)::

    FLOW_DIR=build/flow/r10n openroad -no_init -threads 4 -exit flow/lock_manager/finish.tcl
    signoff run signoff/lock_manager.toml -j 6 -D flow=build/flow/r10n --out build/signoff/r10n
    make own-checks FLOW_DIR=build/flow/r10n LAYOUT_DIR=build/tests/r10n

That first verdict came with the pending rows of run 9, four of which no
longer fail (electrical slew, port skew, the router's met4 spacing and the
DRC marker at the bank-3 pin), and the record check found setup 0.64 ns
below run 9's recorded figure. With signoff/pending rewritten for this run,
the whole sign-off ran again on the same folder and recorded its figures
in ``runs/signoff.csv`` (98 minutes, DRC last)::

    signoff run signoff/lock_manager.toml -j 10 -D flow=build/flow/r10n --record --out build/signoff/r10_final

    SIGNOFF OPEN lock_manager (not signed off): 26 passed; open: antenna, slack, clocks;
    not applicable: frozen, rebuilt, levels, faults, record

DRC and LVS passed, and so did routing, electrical, IR and the goals (die
area 5.137 mm2 within the locked 5.08 to 5.19).

Results against run 9
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - ``lk_clk`` insertion at ss (own check)
     - 3.144 to 4.451 ns
     - 2.754 to 3.346 ns
   * - ``lk_clk`` skew at ss (own check)
     - 1.307 ns
     - 0.591 ns
   * - ``hclk`` insertion and skew at ss (own check)
     - within the limits
     - 0.873 to 1.068 ns, 0.195 ns
   * - port registers' skew at ss
     - 0.720 ns, 3 of 413 over
     - within 0.5 ns
   * - clock-pin slew at tt (sign-off)
     - within 150 ps
     - 192.98 ps, 2622 of 4446 pins over
   * - pins over the slew limit at ss
     - 289, worst 1.637 ns
     - none
   * - router markers
     - 2 at a bank-3 SRAM pin
     - none
   * - setup at ss, func (ns)
     - -0.828, 249 endpoints, TNS -61.72
     - -1.470, 272 endpoints, TNS -181
   * - hold, worst (ns)
     - +0.065
     - +0.143 (ss), +0.056 (ff) at finish
   * - antenna nets after routing
     - 30
     - 43
   * - clock-net report exceptions
     - 485 on 53 nets
     - 160 on 80 nets (report corrected, see below)
   * - LVS, static IR drop
     - clean, 0.33%
     - clean, 0.33% and 0.32%
   * - cells as placed
     - 19,900 and 3,799 diodes
     - 19,982 and 4,297 diodes

The tree now meets its insertion and skew limits at every corner, and the
diodes ahead of the last repair cured the slew at ss. Two things got worse.
The clock pins at tt went over 150 ps because the matching picked
``clkbuf_8`` and ``clkbuf_4`` for 3,476 clock pins within a 0.25 ns slew at
ss, which is too loose (``clkbuf_8`` leaves reached 178 ps at tt). Setup at
ss lost 0.64 ns. The worst path is the decide stage as before, about 12 ns of
data path at ss, and with ten tree stages the part of the tree that launch
and capture do not share is longer, so the OCV derate between them costs
more.

The clock-net report had counted every via stack at a cell pin as a
stretch away from any pin, because the router marks no pin in its wires
(660 exceptions). It now takes a shape over a pin of its net as that pin's
access. What is left are 152 stretches of 5 to 95 um on met1 and met2 that
start at a pin, and 8 away from any pin.

Run 11, the next tree
---------------------

Run 11 rebuilt the block to the tree stage with leaves of at most 20 within
90 um, branches of at most 8 and the matching limited to delay buffers at
0.19 ns. The smaller leaves gave 67 branches, so the binary tree took a
seventh level, and the matched tree came to 4.067 ns at placement. It was
not routed. On run 9's placement the same leaves with branches of 10
(59 branches, six levels) gave 2.949 to 3.597 ns and 0.648 ns, and run 10's
leaves with the matching limited to delay buffers at 0.19 ns gave 2.908 to
3.504 ns and 0.596 ns (met3 estimates).
