Run 13: the merged flow and the gated leaves
============================================

Run 13 takes run 10's flow with three changes that had been tried apart:
the window and decide logic held in one region at the channel centre during
global placement, a ``buf_6`` beside each SRAM input whose driver is far
away, antenna rounds on the routed wires and met4 straps short of the SRAM
pin edges (run 12). It also changes two things of its own, below. It was
built from an empty build folder with ``make flow-cts FLOW_DIR=build/flow/r13
FLOW_THREADS=6``, and the tree variants were timed by a scratch copy of the
first half of ``clock.tcl`` on its ``3_place.odb``.

Signal wire estimate
--------------------

Placement and the tree stage's repair estimated signal wires as met2
(8.93e-4 kilohm and 1.36e-4 pF per um). Run 10's routed nets, counted from
its final DEF, lay 28% on met1, 41% on met2, 25% on met3 and 6% on met4,
which averages 6.59e-4 kilohm and 1.67e-4 pF per um. ``flow::set_rc`` now
uses that mix. On run 9's floorplan, with the decide region, it took setup
at ss (flow extraction, no sign-off run) from -0.674 ns to -0.330 ns.

Leaf matching
-------------

Run 10 slowed an early leaf by swapping its ``clkbuf_16`` for a weaker cell
and held the output slew to 0.25 ns at ss. That left 2622 of 4446 register
clock pins over 150 ps at tt (192.98 ps). An early leaf now keeps its
``clkbuf_16`` and gets a delay cell in front of it, so the registers see a
free leaf's edge. The added delay of each cell, measured on the earliest
leaf at ss with the derate::

    clock: lk_clk delay cells add {clkbuf_1 0.318} {clkbuf_2 0.246}
      {clkdlybuf4s15_1 0.496} {clkdlybuf4s15_2 0.446} {clkdlybuf4s18_1 0.518}
      {clkdlybuf4s18_2 0.409} {clkdlybuf4s25_1 0.664} {clkdlybuf4s25_2 0.588}
      {clkdlybuf4s50_1 1.030} {clkdlybuf4s50_2 1.051}

The first try made the delay cells with ``insert_buffer``. It worked on
``lk_clk`` and stopped on ``hclk`` with ``EST-0104 inconsistent parasitics
state``, so the cells are now made with odb, like the rest of the tree.

Gated leaves
------------

The first tree on this placement matched its leaves to 4.134 ns, against
3.504 ns in run 10. The 12 latest leaves all hung from the access gates of
banks 0 and 1, and their leaf buffers saw a 0.9 ns edge::

    clock_lk_clk_361      clkbuf_16   (1196, 1202)  in-arrival 3.409 slew 0.903
    u_core.u_bank0.u_access_gate.u_cell
                          sdlclkp_4   (1099,  928)  in-arrival 2.311 slew 0.170

With the decide logic in the channel centre, bank 0's gated registers
spread 600 um north and south of it, and the gate at their centre drove
every leaf over that span. A ``clkbuf_16`` beside the gate took the gated
leaves to 3.757 ns, still 0.7 ns after the free median. The gate and its
buffer took 0.93 ns where the inverter and branch they replace took 0.44,
and the four stages below the level two further up took 0.97. A gate with
a buffer now hangs from that level, four levels above the branches, which
keeps an even number of inverters on its path.

.. list-table::
   :header-rows: 1

   * - Tree on run 13's placement (ss, placement estimate)
     - Leaves' latest register (ns)
     - Median leaf (ns)
   * - gates drive their leaves, two levels above the branches
     - 2.793 to 4.134
     - 3.053
   * - a buffer beside each gate with several leaves
     - 2.793 to 3.757
     - 3.053
   * - and those gates four levels above the branches
     - 2.825 to 3.573
     - 3.077

The last tree's latest leaves are free ones at the east end of the die
(``clock_lk_clk_197`` at x 2406 um, two SRAM clock pins). The tree stage
then matched 274 of 309 ``lk_clk`` leaves to 3.573 ns and 2 of 4 ``hclk``
leaves to 1.218 ns, and ended with setup +0.043 ns at ss and hold +0.054 ns
at ff (placement estimates, with the stage's 1.0 ns routing margin on
setup). The matching added 274 short nets from a delay cell to its leaf,
which count as trunks, so 424 nets take the trunk rule (139 in run 10).

The gates now take their clock earlier than before (bank 2's gate
``CLK`` at 1.50 ns against registers up to 3.53 ns), which shortens the
budget of the paths into the gates' enables by the same amount. Run 13's
tree stage met setup on them.

Run 13's route stage was run from this database at six threads and gave
the same figures as run 14's at eight. The whole flow and sign-off of this
commit were run as ``make signoff`` in a clean clone (run 14).

ECO stage
---------

The ECO stage (``make flow-eco``, 5,352 s at six threads) was tried on run
13's routed database, with its antenna repair in rounds like the route
stage's. Its own extraction read setup -0.545 ns, TNS -1.97 ns at ss before
the round, the same as sign-off's. The repair found 632 slew and 5
capacitance violations on the extracted wires, and the rerouted block
needed three antenna rounds (275, 11, 2 and 0 nets). Extracted again with
the same rules, the result was worse::

    eco_extracted slow: setup worst -0.980 ns, total -6.058 ns; hold worst 0.217 ns
    max slew: macro_input10651/A 3.80 ns, wire13455/X 3.78 ns, ...

Rerouting every net changes every wire that the repair judged, so the ECO
stage stays out of the chain to GDS. A round has to keep the routes that
it did not change.
