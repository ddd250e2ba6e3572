Runs 38 to 42: trunk windows and the trunks stage in rounds
===========================================================

Release 1.3 (run r37) left five exceptions in the clock-net report, on five
of its 398 trunks::

    clock_lk_clk_450_net: 4.2 um off the trunk layers away from any pin
    clock_lk_clk_401_net: 6.7 um off the trunk layers at a pin, over 5.0 um
    clock_lk_clk_320_net: 5.6 um off the trunk layers at a pin, over 5.0 um
    u_core.u_bank2.access_clk: met3 clearance 0.32 um to clock_lk_clk_434_net at (1672.33, 945.76), under 0.60 um (trunk wire to wire)
    clock_lk_clk_434_net: met3 clearance 0.32 um to u_core.u_bank2.access_clk at (1672.33, 945.76), under 0.60 um (trunk wire to wire)

The report run on release 1.3's own stage databases (``tests/clock_nets.tcl``
with ``CLOCK_NETS_DB``) placed them. The trunk pass left the three stretches
(its database had four exceptions, the fourth a 2.1 um stretch of
``clock_lk_clk_348_net`` that the trunks stage's reroute took away). The
trunks stage left the gap, and its router report named the same two nets
(``Metal Spacing``, 1 marker after 64 iterations).

Causes, read from the wires (an OpenROAD script that lists each net's shapes
off met3 and met4 and the instances near them):

- ``clock_lk_clk_401_net``: 6.1 um of met1 along the output pin of its own
  driver, a ``clkinv_16`` whose ``Y`` pin spans 9.9 um on li1. Two branches
  came down at the two ends of the pin and were joined in met1. The window
  for met1 and met2 was the whole pin grown by 0.8 um.
- ``clock_lk_clk_320_net``: met1 and met2 from a pin of one row to a pin of
  the next, 2.4 um apart. The two windows of the same trunk overlapped, since
  windows were kept apart only between different trunks.
- ``clock_lk_clk_450_net``: 3.4 um of met1 with a via stack at each end,
  inside the window of ``clock_lk_clk_424/A``, the 8.6 um met1 input of a
  ``clkinv_16`` of another trunk. The blockages are shared by all nets, so a
  window is open to every trunk.
- The gap: the trunks stage routed 29 trunks again (those with new diodes
  and their neighbours within 3 um) while the other 369 stood as special
  wiring. ``u_core.u_bank2.access_clk`` (the output of the clock gate
  ``u_core.u_bank2.u_access_gate``) ran west on met3 0.32 um above the via
  stack of ``clock_lk_clk_434_net`` on the gate's input, 1.5 um away. Both
  were routed again; the router did not clear its marker.

Run 38: windows on the middle of a pin, the stretched trunks routed again
-----------------------------------------------------------------------

The working tree of d53fe3c with three changes: a pin longer than 2 um on an
axis opens its window only over its middle 2 um; the trunks stage also
routes again every trunk with a stretch off met3 and met4 longer than 4.5 um
or away from its pins; and the trunks held during that reroute get blockages
one spacing wider than their met3 and met4 shapes, as in the detail stage.
The trunk pass ran in a session of its own on release 1.3's
``5_trunk_pass.odb`` with the trunks' wires removed, then the trunks stage,
eight threads each.

- Trunk pass: 1227 pin windows, 5278 blockages, 2 router markers, both
  between ``clock_lk_clk_340_net`` and a blockage on met1. Clock-net report
  on it: 2 exceptions (``clock_lk_clk_348_net`` 2.1 um away from any pin,
  ``clock_lk_clk_320_net`` 5.6 um at a pin). The 6.7 and 4.2 um stretches
  were gone.
- Trunks stage: diodes on 4 trunks, 52 trunks routed again with their
  neighbours, 346 held with 4928 blockages round them: 9 router markers, and
  the report on ``5_trunks.odb`` had 5 exceptions: the 5.6 um stretch, and
  met3 gaps of 0.25 um between ``u_registers.u_slave.read_data_clk`` and
  ``clock_hclk_458_net`` and between ``clock_lk_clk_434_net`` and
  ``u_core.u_bank2.access_clk``, in the same place as in release 1.3.

Routing a few trunks again beside held ones was dropped: with the held ones
bare it gave 0.32 um gaps, with blockages round them it found no room.

Run 39: windows kept apart within a trunk, every trunk routed again
-------------------------------------------------------------------

Run 38's pin windows, and every two trunk pins kept apart, those of one
trunk too. The trunks stage routes every trunk again, as in the trunk pass,
when a trunk has a new diode, a marker or a stretch, rather than a few of
them. Same start as run 38.

- Trunk pass: 5380 blockages, the same 2 markers against a blockage. The
  clock-net report on it: ``0 exceptions on 0 nets``.
- Trunks stage: its first start stopped with signal 11 in
  ``odb::dbWire::destroy``: a trunk given a diode had no wire left after
  ``repair_antennas``. With the wire tested first: diodes on 3 trunks, every
  trunk routed again, 1230 pin windows, 4 router markers, all between
  ``clock_lk_clk_340_net`` and a blockage. The report on ``5_trunks.odb``:
  0 exceptions. ``check_antennas`` then found one trunk over the ratio,
  ``clock_lk_clk_340_net`` at the input of ``clock_lk_clk_473`` (a
  ``clkbuf_2``): met3 side-area ratio 735.32 against 400. On the trunk
  pass's wire the same pin had 1078.76 against 3872.32, since that wire
  reached the driver's diffusion on met3.

Run 40: the trunk pass as a stage of its own, from the route stage
------------------------------------------------------------------

Commit 207277a's draft: the route stage ends with global routes and repairs
(``5_repair.odb``) and the trunk pass is a stage of its own, so that a change
to the trunk code no longer routes the block again. Run r37's
``4_cts.odb``, eight threads, every stage run by hand in a folder of its own.

- Route stage: the same repair rounds and figures as run r37 (round 1: 105
  slew and capacitance misses, setup worst -0.003 ns at ss; round 2: 0 and
  +0.095 ns; estimate: setup +0.095 ns at ss, hold +0.032 ns at ff).
- Trunk pass: the same as run 39's (5380 blockages, the two markers against
  a blockage); clock-net report: 0 exceptions.
- Trunks stage, one round: diodes on 3 trunks, every trunk routed again, 4
  markers against a blockage, clock-net report 0 exceptions, and
  ``clock_lk_clk_340_net`` over the antenna ratio again.

Since routing again can break the ratio on a trunk that the pass's wire kept
within it, the trunks stage now works in rounds, each a session of its own
(the router keeps its blockages to the end of a session), up to four. A round
that ends with no trunk over the ratio, no marker other than against a
blockage and no stretch writes ``reports/5_trunks.settled``, and the later
rounds stop at once.

Run 41: rounds two and three
----------------------------

Commit 207277a on run 40's trunks database.

- Round 2: a diode on ``clock_lk_clk_340_net`` (one net over the ratio),
  every trunk routed again, 2 markers against a blockage, then ``Found 0 net
  violations``. The round still counted one stretch and did not settle: the
  ``hclk`` root leaves its port on met2, and the stage's measure knew only
  the pins of cells. Commit aed14ba counts a port's pin too. With it, no
  trunk of the round's database has a stretch over 3 um, and the round
  settles. Clock-net report on that database: ``0 exceptions on 0 nets``,
  ``6215 trunk shapes on met3 and met4 measured against 17541 shapes of other
  nets (of 167385 on those layers), 0 under 0.60 um``.
- Round 3 (started before aed14ba) routed every trunk again for ``hclk``
  alone and ended with 0 trunks over the ratio. Its database is not used.

Run 42: detail and finish on round two
--------------------------------------

Commit aed14ba's detail and finish stages on run 41's round-two database,
by hand, eight threads while other runs shared the machine (detail 34
minutes). This is a preview of the layout that the flow at aed14ba builds
from release 1.3's RTL, not a release: its stages up to the clock trees are
release 1.3's, and no ``make signoff`` of the commit has been run.

- Detail stage: the trunks held with 6215 blockages round their shapes,
  0 router markers at the end; 25 signal nets over the antenna ratio after
  the first pass, 58 diodes, then 0.
- Finish, the flow's own view: setup +0.146 ns at ss (release 1.3: +0.159),
  hold -0.024 ns at ff (release 1.3: -0.025; sign-off timed release 1.3's
  hold at +0.085 ns, one corner a session).
- Clock-net report on ``final.odb``::

      clearance: 6215 trunk shapes on met3 and met4 measured against 31226 shapes of other nets (of 216553 on those layers), 0 under 0.60 um
      398 clock nets above the leaf level, clearance measured, 0 exceptions on 0 nets

- ``make clock-skew`` and ``make derate-check`` with ``FLOW_DIR`` on this
  folder passed: ``lk_clk`` late arrival 3.110 to 3.443 ns at ss (skew
  0.333 ns), 1.660 to 1.859 ns at tt; ``hclk`` 1.190 to 1.214 ns at ss.
- ``make layout-selftest`` on this database passed all five self-tests, the
  clearance self-test among them (``clock_lk_clk_422_net: met4 clearance
  0.45 um to clearance_probe``).
- ``signoff run signoff/lock_manager.toml -j 8 -D flow=... --only
  routing,antenna,drc,lvs,slack,electrical,clocks``: electrical 19 of 19,
  slack 45 of 45, antenna 1 of 1, clocks 16 of 16 and routing 6 of 6
  passed. Worst setup +0.140 ns at ss, +3.442 at tt, +4.155 at ff; hold
  +0.235, +0.173 and +0.085 ns; shift setup +5.337 ns at ss. LVS 11 of 11
  and DRC 3 of 3 passed (40 minutes for DRC). The verdict line of this
  partial run::

      SIGNOFF PARTIAL lock_manager (not signed off): 7 passed; not run: lock, design, bench, ...

Next: ``make signoff`` of the commit in a clean clone, as the release run.
That run is release 1.4 (run r43, ``release_1_4.rst``).
