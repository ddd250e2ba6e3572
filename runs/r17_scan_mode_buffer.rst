Run 17: a port buffer on scan_mode
==================================

Run 17 is ``make flow-finish`` at eight threads in a scratch build folder,
on commit 5f0a4d1, which put a ``buf_4`` beside the ``scan_mode`` pin in the
global stage. Release 1.0's only slew misses were on that net, which the
port drove alone. Sign-off's electrical and slack groups were then run on
the finished database::

    signoff run signoff/lock_manager.toml -j 8 -D flow=<run 17 folder> --only electrical,slack --out build/signoff/r17

The buffer went in (``scan_mode_input10278`` at 1448.5, 10.9 um), but no
repair treated its net, and the net stayed one wire across the SRAM row::

    route: electrical repair round 1, 3 slew and capacitance misses
    route: electrical repair round 2, 3 slew and capacitance misses
    route: electrical repair round 3, 3 slew and capacitance misses
    fail slew/func/ss_100C_1v60: 3 pins over; worst _19964_/S 1.252 ns (at most 1), _19991_/S 1.239 ns (at most 1)

The three misses stood through all three rounds, so the repair did not
touch the net although a cell now drives it. The functional mode holds
``scan_mode`` by case analysis, and we take it that the repair leaves a net
at a constant alone (not confirmed in the tool's source). The net needs
buffers along its length placed by the flow itself (``flow::repair_net``,
as the scan enable gets, or a buffer at the channel), which was not tried.

The placement moved enough that the clock stage matched to 3.464 ns
instead of 3.621 ns, and setup at ss came out much worse than release
1.0's, back in the decide stage::

    fail setup/func/ss_100C_1v60: -0.51671 ns (at least 0), u_core.u_window.use_deciding[0]$_DFF_PN0_/Q to u_core.u_window.decided[666]$_DFF_PN0_/D; 51 of 9385 endpoints miss, by 11.79 ns in all

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Run 17
   * - slew at ss
     - 5 pins, worst 1.128 ns
     - 3 pins, worst 1.252 ns
   * - setup at ss
     - -0.126 ns, 5 endpoints, TNS -0.186 ns
     - -0.517 ns, 51 endpoints, TNS -11.79 ns
   * - hold
     - +0.095 ns
     - +0.056 ns
   * - route stage time
     - 3,294 s
     - 2,707 s

The decide stage's margin is therefore small, and a change as slight as one
buffer at the south edge moves its slack by 0.4 ns. The change was reverted
(commit 4683130), so the flow on main is again release 1.0's. Nothing else
of sign-off was run on this database.
