Run 19: setup repair on global routes
=====================================

Run 19 is the flow of commit 9470816 at eight threads in a scratch build
folder: the hold repair of the clock stage keeps the 1.0 ns routing margin,
the route stage repairs setup on its first global routes, and a ``buf_16``
drives the ``scan_mode`` net from its pin. The stages up to the clock tree
ran under make. The clock stage's script was edited while the stage ran,
and since OpenROAD reads a script as it goes, the stage ended with an error
after it had saved its database. The route and finish stages were then run
by hand on that database, and sign-off's electrical and slack groups on the
finished one::

    signoff run signoff/lock_manager.toml -j 6 -D flow=<run 19 folder> --only electrical,slack --out <folder>

The setup repair on the global routes did what run 18 found on release
1.0's database, but the second global route and the diodes took part of it
back:

.. list-table::
   :header-rows: 1

   * - Step (estimates at ss)
     - Worst slack
     - Total
   * - clock stage, placement estimate
     - +0.213 ns
     - 0
   * - first global route
     - -0.323 ns
     - -4.24 ns
   * - after the setup repair on it
     - -0.083 ns
     - -0.2 ns
   * - second global route, diodes, electrical round
     - -0.206 ns
     - -1.42 ns
   * - flow's extraction of the final database
     - -0.096 ns
     - -0.35 ns

Sign-off then gave::

    fail slew/func/ss_100C_1v60: 1 pins over; worst macro_input10313/A 1.14 ns (at most 1)
    fail setup/func/ss_100C_1v60: -0.095159 ns (at least 0), u_core.u_waiter.u_context.u_macro/dout1[6] to u_core.u_waiter.replay_storage[79]$_DFFE_PN0P_/D; 10 of 9385 endpoints miss, by 0.3566 ns in all
    figures: period_ns=12.5 setup_slack_ns=-0.095159 hold_slack_ns=0.081509

The ``scan_mode`` net is no longer over the limit, and the port paths and
the decide stage pass. All ten setup misses run from the waiter context
SRAM through the 20-bit increment of the context's first stripe into the
replay buffer, in the half cycle after the read (4.3 ns of logic and wire
at ss). The paths out of the replay buffer to the issue stage have
6.88 ns of slack, so commit 537365c moves the increment behind the buffer.
The bench, coverage and mutant checks pass on that RTL with the same
figures and the same six survivors.

The slew miss is a write-port net of bank 0, way 0, from ``place8381`` at
the west edge of the spine to the SRAM's input buffer in the north strip.
It runs through the channel between banks 0 and 1, 1.9 mm of met1 and
met2 in all. Its global route gave 0.85 ns at ss, under the limit, so the
last electrical round counted no miss and stopped before it repaired
anything to its 50% margin. Commit 4636f71 makes the first round repair in
any case, and repeats the setup repair in each round ahead of the
electrical one.

Detailed routing ended with no violation and no antenna net. Nothing else
of sign-off was run on this database.
