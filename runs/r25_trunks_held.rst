Run 25: trunks held as special wiring
=====================================

Run r24 showed that routing the trunks first works only as long as the
router never gets them back. Its detail stage gave the trunks their guides
for the antenna rounds and the last pass, and the router then ran them on
met1 and met2 as freely as before (285 exceptions). Run 25 keeps every trunk
out of the router's hands after its own pass, and clears the two things that
had needed the router to touch a trunk: antenna diodes on trunks, and router
markers on trunks read back without guides.

What changed
------------

The trunk pass itself is run r23's, with the pin windows of different trunks
kept apart (0.2 um strip, at least 0.2 um round each pin). After it, three
steps are new.

* While other nets are routed, each trunk is held as special wiring. Its
  wire's shapes are copied into special boxes of the same net, the net and
  its pins are marked special, and the wire itself is detached. The router
  reads a special net as fixed metal, routes round it and checks spacing to
  it, but never rips it up or marks errors within it. When routing is done
  the copies are removed and the wire is attached again unchanged.
* A stage of its own (``trunks``) checks the antenna ratio with only the
  trunks routed. A trunk that breaks it gets a diode beside the gate, and
  only the trunks with a new diode are routed again, with the windows, while
  every other trunk is held. Rerouting all trunks instead moved the problem:
  on the trial build, two violations became five others.
* The ``detail`` stage holds all 403 trunks through the first signal route,
  the antenna rounds and any last pass, and releases them before the antenna
  report, so that the report counts them.

Three tool behaviours shaped the code, each seen on the trial build:

* The router replaces the wire of every net whose wire is not ``FIXED`` when
  it writes its result, special nets included. A held trunk's wire is
  therefore detached, not left on the net.
* With the held trunks' pins still carrying their stored access points, the
  router crashed while writing its result::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  The stored access points of held pins are cleared before routing.
* ``repair_antennas`` in a session without global routes builds a wire from
  the guides of every net that has none, and leaves it. Run alone on the
  trunk pass's database it left 19,437 nets wired where 403 had been, and
  the next router run stopped with ``DRT-1231`` (pins without access
  points). In the first ``make signoff`` of this flow (commit cba419c,
  part of run r25 and stopped in its detail stage) it also inserted 406
  diodes, 404 of them on signal nets judged on those wires. The trunks stage
  therefore repairs with only the trunks' guides in place, which gave
  exactly the 2 diodes needed.

Trials
------

The trials used one build up to the trunk pass (commit c415ccb with the
changes above in the working tree, which commits cba419c and d277037 hold),
at four or eight threads, and ran the later stages by hand on copies of its
databases.

.. list-table::
   :header-rows: 1

   * - Step
     - Antenna nets
     - Router markers
     - Clock-net report
   * - trunk pass (403 nets, 1,186 windows)
     - 2 trunks
     - 0
     - 1 exception (``clock_lk_clk_396_net``, 2.1 um met2 jog)
   * - diodes, then every trunk routed again
     - 5 other trunks
     - 0
     - 2 exceptions (1.4 um jogs)
   * - diodes, then only the 2 trunks routed again, 401 held
     - 0
     - 0
     - no exception
   * - signal nets and antenna rounds round the held trunks
     - 0
     - 0
     - no exception

The two trunks that broke the ratio were ``clock_lk_clk_275_net``, at the
input of a ``clkdlybuf4s15_2`` delay cell (met3 side-area ratio 470 against
400), and ``clock_lk_clk_396_net``, at the ``CLK`` pin of the register
block's clock gate (1,464 against 400). Rerouted with their diodes, the
jog of ``clock_lk_clk_396_net`` went too. The 401 held trunks came out of the
trunks stage with exactly their earlier wire lengths.

The signal route round the held trunks converged in its first pass (14,250
markers at the first iteration, none at the end), and one antenna round
cleared the 18 nets that the routed wires left (37 diodes). The finish stage
on this database extracted every net, ``lk_clk`` included, and reported
setup +0.221 ns at ss and hold +0.005 ns at ff in the flow's own view.

Runs r26 and r27 (release 1.2) are ``make signoff`` on this flow, recorded
in ``runs/release_1_2.rst``.

What is not covered
-------------------

The trunk antenna repair is one round. A rerouted trunk keeps its diode, so
it cannot break the ratio again, but a trunk that still did would stand in
the stage's antenna report and in sign-off's antenna check, not be repaired
by the flow.
