Run 23: trunks routed first, with met1 and met2 blocked
=======================================================

Run r22 found that the detailed router puts trunks on met1 and met2 wherever
those layers are the cheapest way to a pin, with or without signal wires
around. The router has no per-net layer range, so run 23 takes the choice
away from it: the trunks are routed on their own, before any signal net,
while blockages cover met1 and met2 over the whole core except a window
around each trunk pin. The window is the pin's box grown by 0.8 um on every
side, room for the via stack. With only met3 and met4 open between the pins,
a trunk reaches its pin through its own window and nowhere else.

Trials on release 1.1's routes
------------------------------

Each trial started from release 1.1's routed database with every wire
removed and every guide kept, as in run r22. The trunks were routed alone by
giving only the trunk nets their guides, since the router leaves a net
without guides unrouted. The clock-net report (``tests/clock_nets.tcl``) was
run on each result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Exceptions
     - Trunk met1 / met2 (um)
     - Router markers
   * - all nets routed again, no blockage (control of run r22)
     - 148 on 87 nets
     - 924 / 1,639
     - 0
   * - trunks alone, windows of 0.8 um
     - 5 on 5 nets
     - 289 / 312
     - 0
   * - trunks alone, windows of 0.4 um
     - 3 (run r22's listing)
     - not counted
     - 1 (met3 spacing to a ``VSS`` via)
   * - trunks alone, met1 at 0.8 um and met2 at 0.3 um
     - not counted (stopped)
     - not counted
     - 29, not falling

The trunks' met3 and met4 grew by 1.0 and 1.2 mm, and their whole length
by 0.7%, since they gave up 2.0 mm of met1 and met2. The five
left at 0.8 um are three stretches of 5.3 to 6.7 um that join two pins
of one trunk on met2, and two met2 jogs of 0.5 and 2.1 um away from any
pin. Every one runs through the windows of other trunks' pins, where tree
cells sit in adjacent rows, so a net is not confined to its own windows
there. Smaller windows left stacks without room, and the router then left
markers that it could not clear.

The signal nets must then be routed with the trunks in place, and three
ways of keeping the router off the trunks were tried:

* Trunks marked ``FIXED`` (``dbNet::setWireType``) and given their guides
  back. The router rerouted them all the same, and run r22's listing found
  351 stretches.
* Trunks marked ``FIXED`` and left without guides. The router left them
  alone, but it started with 15,952 markers where the control had 14,759,
  and after 33 iterations still held 21. The run was stopped there.
* The trunks in several rounds, each round's nets routed while the
  earlier rounds' trunks stood without guides. The blockages must then
  keep clear of the earlier trunks' metal by its spacing, or each piece
  counts as a short. Even so, the router marked 677 errors, 651 of them
  met3 spacing within a single earlier trunk, on jogs that it had routed
  clean when it made them. A trunk read back without guides is checked
  this way whether or not it is ``FIXED``.

The flow therefore routes the trunks alone in one pass, routes the signal
nets with the trunks left without guides, and then gives the trunks their
guides back. The antenna passes that follow, and one last pass if any
marker remains, may touch a trunk where a marker sits.

Route stage on the committed flow (run r24)
-------------------------------------------

Commits f7c8b3a and c612c1f put this into the flow: ``route.tcl`` routes
the trunks alone and saves ``5_trunks.odb``, and a new ``detail`` stage
routes the signal nets in a session of its own, gives the trunks their
guides back, and then runs the antenna rounds and, if a marker remains, one
more pass. Run r24 was ``make signoff`` in a clean clone of a78727f, at
eight threads. Synthesis to the clock stage took 6 minutes, the route stage
250 s, the detail stage 40 minutes. The trunk pass gave::

    trunks: 1186 pin windows, 5562 blockages
    trunks: 403 nets routed, 0 router markers

and the clock-net report on ``5_trunks.odb`` found 6 exceptions on 5 nets
(met1 282 um and met2 314 um on the ``lk_clk`` trunks), much as in the
trials above. The detail stage then undid it. Its last pass ended with
three met3 spacing markers on single trunks (``clock_lk_clk_257_net`` and
``clock_lk_clk_396_net`` twice), antennas clean, and slack at the slow
corner of +0.284 ns on the global-route estimate. On ``5_route.odb`` the
clock-net report found::

    clock_nets: FAIL 403 clock nets above the leaf level, 285 exceptions on 106 nets

against 154 on 91 nets in release 1.1. Once the trunks have their guides
back, every later pass may rip them up wherever a marker or a new diode sits,
and with no blockage left it routes them on met1 and met2 as freely as
before. ``clock_lk_clk_396_net`` alone has stretches of 15 to 50 um.

The finish stage then stopped::

    [WARNING RCX-0114] Net 9403 lk_clk does not start from an iterm or a bterm.
    [ERROR STA-1670] build/flow/lock_manager/reports/final.slow.spef line 512041, syntax error

The extractor wrote the root net ``lk_clk`` (port to the first tree buffer)
with an empty ``*CONN`` section. The port's pin is on met3 at the west edge,
and the root net's wire as rerouted in the detail stage does not begin at
it. That was not read further in this run.

Windows kept apart (commit f9e51a3)
-----------------------------------

The residual cases of the trunk pass all pass through the window of another
trunk's pin. The windows of two different trunks are therefore stopped
short of the midline between their pins, with a blocked strip of 0.2 um
between them, but never closer than a least margin round each pin. The
trials re-routed the trunks of run r24's ``5_trunks.odb`` alone, at four to
six threads:

.. list-table::
   :header-rows: 1

   * - Trunk pass
     - Exceptions
     - Router markers
   * - windows of 0.8 um, overlapping (run r24)
     - 6 on 5 nets
     - 0
   * - kept apart, no least margin
     - 0
     - 67 (44 met1 shorts with the blockage, 23 met1 spacing)
   * - kept apart, least margin 0.3 um
     - 4 on 4 nets
     - 0
   * - kept apart, least margin 0.2 um
     - 1 (``clock_lk_clk_396_net``, 2.1 um)
     - 0

With no least margin, the met1 pads of the contacts on pins that face
another trunk's pin closely overlap the strip. At 0.3 um, pins less than
0.8 um apart are not kept apart. At 0.2 um the one exception left is a met2
jog of ``clock_lk_clk_396_net`` inside the window of the clock gate's
``GCLK`` pin, 0.44 um from its own ``CLK`` pin on the same
``sdlclkp_4``, which no blockage can keep out.

What failed and what follows
----------------------------

Routing the trunks first works for the trunks alone, but the committed
detail stage gave the trunks back to the router and ended worse than
release 1.1, and its finish stage failed. Commit 3fb81d8 therefore puts
the route stage back to release 1.1's, so that ``make signoff`` at the head
of the branch again builds what release 1.1 signed off. The separated
windows were judged on the trunks alone, never through a detail stage.
A next attempt must keep the trunks away from the router after the trunk
pass, including in the antenna rounds, and must clear the met3 markers
that the router reports on trunks that it reads back without guides.
