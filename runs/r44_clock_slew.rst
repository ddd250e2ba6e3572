Run 44: clock-net slew over the clock-path limit
================================================

The SDC sets a transition limit of 0.5 ns on clock paths
(``set_max_transition -clock_path`` in ``grade::timing``), but neither the
timer's ``report_check_types -max_slew`` nor the electrical check of
``signoff`` reports a clock pin over it. We rebuilt main (commit 3c2348b) to
its final database and read the slew at every pin of every clock net with
the extracted SPEF of the finish stage, using the script that became
``tests/clock_slew.tcl``. The rebuild reproduced release 1.4 (run r43): the
finish stage gave setup +0.146 ns at ss and hold -0.024 ns at ff in the flow's
view, as in run r43.

At ss, in both modes, 19 of 6,513 clock-net pins were over 0.5 ns::

    clock_slew func slow: FAIL 19 clock pins over 0.500 ns: u_core.u_bank0.u_way0.u_macro/clk0 0.6936 ns,
      u_registers.u_snapshot.u_snapshot_gate.u_cell/CLK 0.5722 ns, clock_lk_clk_433/A 0.5688 ns,
      u_core.u_bank2.u_access_gate.u_cell/CLK 0.5674 ns, u_core.u_bank3.u_access_gate.u_cell/CLK 0.5672 ns
    clock_slew func typical: PASS 6513 pins on 735 clock nets within 0.500 ns, worst 0.4771 ns at u_core.u_bank0.u_way0.u_macro/clk0
    clock_slew func fast: PASS 6513 pins on 735 clock nets within 0.500 ns, worst 0.3336 ns at u_core.u_bank0.u_way0.u_macro/clk0

Cause
-----

The 19 pins have two causes.

* ``clk0`` of bank 0, way 0 (0.694 ns). Every ``clk0`` pin lies on the outer
  edge of its macro. Its leaf holds the pin alone, so the leaf's centre is the
  pin, inside the macro's halo, and the tree builder moved it to the halo
  edge that faces the spine. The leaf buffer stood at (39.6, 1267.5) um and
  the pin at (39.4, 1677.6) um, and the leaf net went round the macro. The
  other nine macros have the same shape, and way 1 of bank 0 came next at
  0.498 ns.
* The net of one level-2 inverter (0.558 to 0.572 ns at all 13 loads, its
  driver output and four diodes). Eleven of the 13 ``lk_clk`` gates chose that
  inverter as their nearest, and hung on its net beside its two inverters:
  the bank 2 and bank 3 access gates at y = 925 to 944 um, seven counter gates
  and the last-drop gate at y = 620 to 672 um, and the snapshot gate in the
  south strip at y = 76 um, below the waiter link SRAM. The whole trunk came
  to about 1.5 mm, and the load slowed the inverter's edge at every pin.

Fix
---

A leaf that drives an SRAM clock pin now goes to the nearest edge of the
halo, beside the pin (``tree::outside_macros``). The gates of one inverter
are clustered, gates within 200 um of each other together, and each cluster
hangs from a ``clkinv_16`` of its own beside that inverter, fed from the
inverter's input, so each gate keeps the same inverters above it.

A first trial placed each new inverter at its gates' centre, with the gates
split by count rather than clustered (8 inverters). The long wires then moved
up a level: the level-1 net fed six new inverters across the die, its far
load saw 0.709 ns on the global-route estimate, and the leaves were matched
to 3.954 ns at ss instead of 3.539 ns, enough to break the 3.5 ns insertion
limit after routing. With the inverters beside their driver (4 for the 13
gates), the clock stage gave:

.. list-table::
   :header-rows: 1

   * - Clock stage, ss
     - Commit 3c2348b
     - Gates at their centre (trial)
     - Commit 7a71823
   * - gate inverters
     - none
     - 8
     - 4
   * - leaves matched to
     - 3.539 ns
     - 3.954 ns
     - 3.449 ns
   * - worst clock pin, global-route estimate
     - not measured
     - 0.709 ns
     - 0.381 ns
   * - snapshot gate, bank 0 way 0 ``clk0``
     - not measured
     - not measured
     - 0.266 ns, 0.076 ns
   * - setup, placement estimate after the clock stage
     - +0.442 ns
     - +0.530 ns
     - +0.565 ns

Release 1.5 (run r45) is the full run of commit 7a71823. ``make
clock-slew`` is one of the own checks, and its self-test, with the busiest
``lk_clk`` leaf buffer swapped for ``clkbuf_1``, failed with 44 pins over
the limit (1.724 ns worst) and named that leaf's registers.

Not checked
-----------

The trial was judged at the clock stage only and not routed. The 3c2348b
database was not measured at the global-route estimate, so its clock-stage
figures above are the ones that its clock stage prints.
