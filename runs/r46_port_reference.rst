Run r46: the register that the port budgets count from
=======================================================

Release 1.5 (run r45) passed sign-off, but its hand-off views at ss gave a
hold of -0.090 ns at ``scan_in[4]``, where sign-off gives +0.052 ns. Run
r46 traced this on run r45's final database, with scratch hand-off sessions
of the commit before and after the mend (20845e5), and the read-back of
both sets of views. No stage of the flow was run again.

Cause
-----

The project's SDC counts each port delay from the mean clock arrival,
through ``at_mean_arrival`` of the sign-off's ``sdc.tcl``. That procedure
picks the register clock pin nearest the mean from the clock arrivals that
the session has when the SDC is read, and the port delays then count from
that pin at every corner. The hand-off sessions read the constraints first
and the SPEF afterwards, so the pick was made with no wire parasitics. At
ss it fell on a register that the extracted wires then put 0.155 ns ahead
of the mean::

    lk_clk port delays count from u_core.u_grant_queue.storage[0][5]$_DFFE_PP_/CLK,
      0.1555 ns from the mean arrival of 2.9285 ns;
      the rule picks u_core.u_waiter.g_list[3].u_list.length[5]$_DFF_PN0_/CLK, 0.0000 ns from it

Every ``lk_clk`` budget of the ss views was therefore counted from a clock
0.142 ns early (``-min``) and 0.169 ns early (``-max``). The ss SDC set the
west inputs to ``-min 2.5386`` and ``-max 8.0074`` where the mean gives
``2.6804`` and ``8.1766``. Input hold lost 0.142 ns and input setup gained
0.169 ns, and outputs the other way round. The read-back passed, because it
compared each hand-off SDC with the project SDC read in the same session,
with the same pick.

The flow's stages had the same order. The route and finish stages read the
constraints when they opened the database, before any estimate or
extraction, and the clock stage read them on the global-route estimate of a
tree that it moved afterwards. The finish stage's summary gave a hold of
+0.089 ns at ss.

Fix
---

The hand-off session reads the SPEF, then the constraints. The model view
sets its zero port loads after that and reads the SPEF again, because a
load set after the session has timed is not seen until then::

    sdc_loads       acq_ready arrival 5.42004
    zero_no_reread  acq_ready arrival 5.42004
    zero_reread     acq_ready arrival 5.38632

The clock, route, finish and ECO stages read the constraints again after
each estimate or extraction that they repair or report with (the repairs of
the clock and route stages went back to the earlier pick after run r47). Each
hand-off SDC names in its header the register of each clock and its
arrivals. The new read-back check (``tests/handoff/reference.tcl``) links
the delivered netlist in OpenROAD to the kit's LEFs, reads the view's SPEF
and SDC, and fails when the named register lies more than 1 ps further
from the mean than the one that the SDC's rule picks, or when it arrives
differently. ``make handoff-selftest`` now also swaps the ``lk_clk``
register of the ss view for ``storage[0][5]`` and must see the check fail.

Before and after
----------------

Both columns are hand-off views of run r45's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - SDC before SPEF (release 1.5)
     - SPEF before SDC (commit 20845e5)
   * - ``lk_clk`` register at ss, from the mean
     - ``storage[0][5]``, 0.1555 ns
     - ``g_list[3].u_list.length[5]``, 0.0000 ns
   * - same at tt and ff
     - 0.0161 ns and 0.0247 ns
     - 0.0000 ns and 0.0000 ns
   * - read-back, reference registers
     - fails at all six views
     - passes at all six views
   * - hand-off worst hold at ss, tt, ff
     - -0.090, +0.152, +0.048 ns
     - +0.052, +0.137, +0.072 ns
   * - ``acq_valid`` setup slack at ss
     - 2.248 ns
     - 2.079 ns
   * - ``acq_ready`` setup slack at ss
     - 4.771 ns
     - 4.941 ns
   * - finish summary, hold at ss
     - +0.089 ns
     - +0.054 ns

Sign-off gives +0.0516 ns for the hold of ``scan_in[4]`` on the same
database, with its own extraction.

What was not checked
--------------------

The flow's own sessions load the slow and fast corners together, and the
SDC's rule then picks one register for both, the one whose worse offset is
least. The flow's repairs therefore count the port budgets at ff from a
register that need not be the one nearest that corner's own mean, by an
amount that was not measured. The stages of the flow were not run again in
r46. Run r47 rebuilt them.
