Run 5: first whole sign-off run
===============================

We ran the whole sign-off once, every check in both modes, on the routed
database and GDS of run 4 (the clean rebuild through the finish stage), with
``signoff/lock_manager.toml`` extended by the macro LEF copies, the SRAM pin
limits, the scan ports as inserted and the reset crossings::

    signoff run signoff/lock_manager.toml -j 6 --out build/signoff/full_r05

It took 53 minutes. DRC finished last, 3180 s after the start, and LVS at
1667 s. The verdict::

    SIGNOFF FAIL lock_manager (not signed off): 18 passed; failed: gatesim, equiv,
    rtl, structure, crossings, routing, antenna, drc, slack, clocks, electrical,
    record; not applicable: frozen, rebuilt, levels, faults

LVS, the power grid, IR drop, placement, macros, power, the bench, coverage,
mutants, the SDC checks and the timing exceptions passed. The failures fall
into these classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Report lines
     - Cause
     - Fix
   * - scan outputs
     - ``drivers: 8 nets with drivers that can fight: hrdata[10], scan_out[0]``
       ...; equiv: ``6 of 4354 registers' next states differ``; gatesim: all
       seven functional runs fail
     - stitching moved the port off its net but left the synthesis buffer
       and tie cell driving a net of the port's name, which the netlist
       writer merged with the port
     - the tied cone is removed when the chain takes the port
       (``flow/lib/scan.tcl``)
   * - port buffers
     - ``69 ports meet logic with no buffer or pad between``
     - inputs went straight into logic
     - ``buffer_ports`` after stitching, scan ports included
   * - crossings
     - ``169 crossings with no [[crossing]] entry``
     - the handshakes were not listed yet
     - synchroniser and qualified entries; ``--only crossings`` then passed
       8 of 8 items
   * - structure
     - ``31 unread inputs``: ``htrans[0]``, ``hwdata[31:2]``
     - the register map needs neither
     - listed under ``[[allow]]`` with the reason
   * - routing and DRC
     - ``Min_Area/met3: 625``; DRC ``m3.6: 625``, ``m1.1: 10``, ``m4.2: 1``
     - extraction in the finish stage ran before the database was written
       and dropped the router's patches; m4.2 is the router's own violation
       at bank 3
     - the finish stage writes the database, DEF and netlist first
   * - antenna
     - ``56 nets break an antenna rule``, worst ratio 716.7 on met3
     - one repair round after global routing, margin 30%
     - 8 iterations at a 50% margin
   * - electrical
     - ``slew: 700 pins over; worst ... din0[4] 1.529 ns``; 7 SRAM outputs
       over 27.56 fF
     - repair without margin before the second global route and the diodes
     - repair with 30% slew and 20% capacitance margins
   * - clocks
     - ``slew/func/tt_025C_1v80: 331.25 ps (at most 150)``, 215 pins
     - the compare-stage gate's 268 sinks behind a weak gate
     - the gate is gone, and the tree is built to a tighter slew
   * - slack
     - ``setup/func/ss_100C_1v60: -1.3621 ns``, 313 of 9202 endpoints
     - see run 4; the worst path ends at the event register beside the
       counters, and the clock skew took 0.6 ns of it
     - event register beside decide, compare gate removed
   * - rtl
     - 1306 registers differ from the RTL
     - the fighting scan outputs, and the RTL had moved on during the run
     - compared again on the next layout
   * - record
     - ``runs/signoff.csv has no row for lock_manager``
     - no run had recorded its figures
     - the next whole run records them

Figures of this run: setup -1.362 ns at ss, hold +0.068 ns, 15,102 cells
synthesized, die 5.127 mm2, core 5.029 mm2, 1,912,035 um of wire, 118.2 mW.
