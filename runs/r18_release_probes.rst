Run 18: probes on release 1.0's databases
=========================================

Run 18 is a set of scratch scripts on the stage databases of release 1.0
(run r16, commit 2f6437d), at eight threads, to find the cause of each
setup and slew miss that release 1.0 left open. It decided commits 9470816
and fa712a5.

The hold cell on acq_stripe[5]
------------------------------

Two of the five setup misses at ss run from the ``acq_stripe[5]`` pin
through ``hold13103``, a ``dlygate4sd3_1`` of 1.22 ns at ss, ahead of the
port buffer and so ahead of the whole stripe adder::

    5.0000    8.1822 ^ input external delay
    1.2238    9.4427 ^ hold13103/X (sky130_fd_sc_hd__dlygate4sd3_1)
    ...
   -0.1256   slack (VIOLATED)

The cell is already in the clock stage's database, so the clock stage's
hold repair put it there, on placement estimates. Sign-off does not need it
at either corner. With it the shortest path from the pin has +0.551 ns of
hold slack at ff and +1.621 ns at ss, and the cell adds 0.366 ns at ff. The
flow's own estimate at the clock stage gave the same path +0.435 ns at the
fast corner, 0.12 ns less than sign-off, because the flow loads both
corners in one session and so puts the aging derate on the fast corner
too. Taking the cell's delay away leaves +0.06 ns in the flow's view and
about +0.18 ns in sign-off's.

The repair walks a failing path from its start and buffers the first
driver whose loads fail hold, here the port itself, as long as the setup
slack there exceeds the cell's delay plus the setup margin. The margin was
the default, zero, while the setup repair just before it worked to a 1.0 ns
margin for routing. With the same margin given to the hold repair
(commit 9470816), the cell goes on the short branch behind the port
buffer instead where the adder needs the time. In run 19's clock stage
``input10152``, the buffer of ``acq_stripe[5]``, drives the hold cell. Other
pins still get theirs at the pin where their setup slack allows it (27
port pins, as in release 1.0, though not the same ones).

Setup repair on global routes
-----------------------------

The route stage had no setup repair, because an early attempt made no
progress in fifteen minutes. On release 1.0's global-route database the
worst 40 endpoints at ss are the stripe adders behind the port pins, the
waiter's SRAM read path to ``replay_storage`` (a 20-bit increment in the
half cycle after the read) and the decide stage::

    u_core.u_issue.acquire_upper_next[19]$_DFFE_PN0P_/D   14.36   14.81   -0.45 (VIOLATED)
    u_core.u_waiter.replay_storage[83]$_DFFE_PN0P_/D      14.39   14.78   -0.39 (VIOLATED)
    u_core.u_window.decided[787]$_DFF_PN0_/D              14.91   15.24   -0.33 (VIOLATED)

``repair_timing -setup -setup_margin 0.3 -repair_tns 100`` on the
global-route estimate of that database took 41 s::

    [INFO RSZ-0094] Found 128 endpoints with setup violations.
    final |       0 |     119 |       38 |      2 |    47 |    +0.0% |   -0.096 |     -317.5 |       -0.5 |     15 | u_core.u_waiter.replay_storage\[83\]$_DFFE_PN0P_/D
    repair took 41 s

.. list-table::
   :header-rows: 1

   * - Global-route estimate at ss
     - Before
     - After
   * - worst slack
     - -0.45 ns
     - -0.10 ns
   * - total negative slack
     - -6.17 ns
     - -0.47 ns
   * - failing endpoints
     - 128
     - 15, all ``replay_storage``

The decide stage came out at +0.31 ns. The route stage now runs this
repair after its first electrical repair (commit 9470816).

The scan_mode net
-----------------

Release 1.0's slew misses are the ``scan_mode`` net, routed 1.35 mm from
the south pin west along the strip on met3, north through the channel
beside the waiter links SRAM on met4 and east to the lock domain's reset
bypass, behind the port's ``buf_4`` drive. Run 17's record proposed
buffering it with the resizer's single-net repair, as the scan enable is.
On the clock stage's database ``rsz::repair_net_cmd`` left the net
unchanged, with and without a 250 um wire-length limit (0 cells
inserted). The placement estimate sees no slew miss on it. The global
stage now puts a ``buf_16`` beside the pin (commit 9470816), whose drive
takes the same wire within the limit.

Delay cells and their leaves
----------------------------

Of the 327 exceptions in release 1.0's clock-net report, 180 are on nets
driven by the matching's delay cells, 119 on nets of the tree's inverters
and the rest on the root buffer, leaves and gates. A delay cell was placed
at its leaf's centre and legalized from there, so the pair ended 10.6 um
apart (median of 214 pairs, 18.9 um at most) and the router joined the two
pins on met1 and met2. Commit fa712a5 fixes each delay cell beside its
leaf, in the nearest span free of taps in the leaf's row or the next one.
On release 1.0's clock-stage database the pins then lie 1.1 um apart
(median, 1.7 um at most), and the placement checks pass. The inverters'
nets are not treated: their stretches lie where the router joins two loads
of one branch on met2 or runs up to 14 um on met1 and met2 before the via
to met3.
