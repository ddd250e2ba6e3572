Run 12: antenna nets and the bank-3 pin marker
==============================================

Runs 7 to 9 all ended routing with 30 nets over the antenna ratio and two
met4 spacing markers at one SRAM pin, ``u_core.u_bank3.read_data1[23]``,
which sign-off's DRC reports as its only ``m4.2`` marker. We read both in
run 9's routed database, tried the fixes on a copy of it, and then built
the block again from a clean folder with the fixes in place, at three
threads, at commit 5b60cca. That commit holds run 9's flow and clock trees,
not run 10's::

    make flow-finish FLOW_DIR=build/flow/v1 FLOW_THREADS=3
    signoff run signoff/lock_manager.toml -j 1 -D flow=build/flow/v1 --only antenna,routing,drc --out build/signoff/v1

Antenna nets
------------

Of run 9's 30 nets, 18 end on an SRAM input and 12 on standard cells::

    net7070  u_core.u_bank0.u_way0.u_macro/addr0[0]  met4  17239.9 against 4025.6
    net8123  u_core.u_bank0.u_way0.u_macro/din0[0]   met4  13286.0 against 9763.6 (33 diodes)
    net4945  _20594_/B1 (o21ai_0)                     met3   6094.0 against 3134.6
    u_core.access_op[43]  u_core.u_window.decided[650]$_DFF_PN0_/SCD  met2  412.0 against 400.0

The pending list quoted the last line as the worst, but it is only the
smallest excess. The SRAM nets are the large ones. Their pins are met4
stubs on the macro edges, with the 0.06 um2 of gate that the run-time LEF
copies give them. Every one of the 18 is driven from the far side of its
macro: a ``wire`` or ``place`` buffer that repair left at the spine edge
drives a write-port pin on the outer edge, or a spine buffer drives a
``u_links`` read address on its east side. The wire goes round the macro
and onto the pin, as up to 650 um of met4 in a channel or the die margin,
or at ``u_links`` as 300 to 460 um of met3. This is the rule, not the
exception: 484 of the 554 SRAM inputs are driven from 200 um or more away,
and the other 70 from within 100 um.

Diodes cannot repair most of them. The met4 limit rises by about 174 for
each ``diode_2``, up to 11600 at 22.5 um2 of diffusion, so a met4 run on a
0.06 um2 gate may be 435 um long at most whatever is added. Four of the 18
are beyond that, and the others need 6 to 46 diodes at one pin. The
repair on global routes adds at most 11 a round and gives up on the rest
(GRT-0243). Run 9 already carried 1,060 diodes on SRAM nets, 88 on some,
and its worst slew misses were on those nets (bank 0's ``addr0[6]``,
88 diodes, 1.64 ns at the route stage).

The 12 standard-cell nets lie in the spine between x 696 and 2455 um, at
y 755 to 1014 um, among the window, decide and issue logic. The check on
global routes passed them, and the router's wires came out longer on one
layer. The global route of ``net4945`` took its last stretch on met4, so
that little met3 reached the gate, and the router ran all 605 um on met3.

Run 8's rounds on the routed wires stopped with DPL-0036. On run 9's
database the same round (``remove_fillers``, ``repair_antennas`` at a 50%
margin) found 108 violations and placed 416 diodes, and 209 of them found no
site, every one on an SRAM net. ``remove_fillers`` leaves the decap cells,
which were 199,032 of the 211,494 filler instances.

The fix has two parts. The global stage puts a ``buf_6`` beside every SRAM
input whose driver is more than 50 um away (``flow::buffer_macro_inputs``):
the long wire then ends on 0.495 um2 of gate, and the SRAM pin keeps a stub
of a few micrometres. After the detailed route, up to three rounds take
out fill and decap (``flow::remove_fill``), add diodes for what the routed
wires still break at a 10% margin, fill again and route again.

Trial on run 9's routed database, at three threads: the 484 buffers placed
with the other cells locked, their input nets and the 147 reset nets routed
again (below), then the rounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Antenna nets
     - Diodes added
     - Time (s)
   * - run 9 as routed
     - 30 (31 pins)
     -
     -
   * - 484 buffers, detailed route
     - 150
     - 0
     - 1181
   * - round 1
     - 2
     - 227
     - 1609
   * - round 2
     - 0
     - 11
     - 1718

The 150 after the buffers are mostly the buffers' own input nets (133,
between 407 and 2626 against 400 on met1 to met3), which this trial never
gave the repair on global routes that the flow gives them. Four are SRAM
stubs on bank 0's west edge, where the macros are flush with the core and
the buffer sits round the corner, and 12 are run 9's standard-cell nets.
The 227 diodes of the first round cleared all but two, and none failed to
place. The router's markers stayed the two at the bank-3 pin. Timing was
not judged in the trial: a session that reads a routed database has no
global routes for most nets, so the estimate is meaningless.

Routing in a new session hit DRT-1231 (no access point) at reset pins of
window registers that nothing had touched (``decided[8]``,
``early_way1[108]``, ``decided[411]``), one per attempt. The trial
therefore routed the 147 nets on ``RESET_B`` and ``SET_B`` pins again. The
flow's own rounds run in the session that routed the block, and met no
DRT-1231 in the build below.

Bank-3 pin marker
-----------------

The pin is ``dout1[23]`` of ``u_core.u_bank3.u_way1.u_macro``, the south row
(R0), on the macro's top edge facing the spine (x 2660.14 to 2660.52,
y 578.30 to 579.36). What lies around it:

* A VDD met4 strap at x 2658.92 to 2660.52 covers the pin's whole width. It
  starts at y 581.96, 2.6 um above the macro, and has no via to the met5
  stripe at 581.28 to 582.88.
* The macro's met4 obstruction stops 0.6 um either side of the pin and
  reaches y 578.74. Its met3 obstruction and the vssd1 ring run under the
  pin, so the pin is reached on met4 from above.
* The met4 track at x 2660.18 lies 0.04 um inside the pin's west edge.
* ``dout1[22]`` and ``dout1[24]`` are 6.1 and 6.8 um away, with no strap
  above them and no track inside them.

The router leaves the pin at its centre, jogs west onto the track at
y 579.55 to 579.85 and drops to met3 at y 580.38, inside the 2.3 um of met4
that the strap leaves. The jog overhangs the pin's west edge and leaves a
0.19 um notch between them, the ``m4.2`` marker (0.3 um). The same pin on
bank 1's way 1 has the same track inside it but no strap above, and there
the router jogs 3.6 um above the pin, clear of it.

pdngen cut such straps back to 2.6 um, too short for their via to met5:
run 9's floorplan log has 24 PDN-0110 warnings at y 581.96 and the like.
Of the 21 SRAM met4 pins with a strap end within 10 um and a track within
0.1 um of an edge, this is the one where the router found no clean
access.

The fix gives the macro grid a halo of 6 um on the top and bottom edges
(``-halo {2 6 2 6}``). The strap over this pin then starts at the first
rail, 10.6 um above the macro, and the floorplan has no PDN-0110 warning.

We checked it on run 9's database first, routing ``read_data1[22]`` to
``[24]`` (and the reset nets, as above) again at one thread with 10 router
iterations, once with run 9's grid and once with the grid rebuilt at the new
halo:

.. list-table::
   :header-rows: 1

   * - Grid
     - Strap over the pin starts at
     - Route of ``read_data1[23]``
     - Router markers
   * - run 9 (halo 2 um)
     - y 581.96
     - jogs east at y 579.55 to 579.85, just above the pin
     - 1, ``Metal Spacing`` at 2660.18 to 2660.52, 579.36 to 579.55
   * - top and bottom halo 6 um
     - y 590.00
     - jogs west at y 582.95 to 583.25, as at bank 1
     - 0

The block built again
---------------------

The build at 5b60cca buffered 484 SRAM inputs at the global stage.
Legalising there moved cells up to 184 um, against 59 um in run 9. In the
trial, where only the buffers moved, the largest move was 201 um. Placement
and clock-tree timing came out as in run 9 (setup +0.139 and +0.067 ns at
ss). The route stage took 7,219 s at three threads, 3,259 s of it in the
first detailed route. The rest, about 66 minutes, is the global routes with
their repair and the two antenna rounds, each with a detailed route of
its own::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 21 net violations.
    fill: 199066 decap cells removed
    [INFO GRT-0012] Found 25 antenna violations.
    [INFO GRT-0015] Inserted 91 diodes.
    [INFO ANT-0002] Found 2 net violations.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO GRT-0015] Inserted 21 diodes.
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - antenna nets after the first detailed route
     - 30
     - 21
   * - antenna nets at the end of the route stage
     - 30 (no rounds)
     - 0
   * - router markers
     - 2 at the bank-3 pin
     - 0
   * - PDN-0110 warnings at the floorplan
     - 24
     - 0
   * - diodes, of them on SRAM input nets
     - 3,799, 1,060
     - 3,732, 24
   * - SRAM input wires, median and longest
     - 643 um, 1,186 um
     - 14 um, 1,003 um
   * - cells as placed, without diodes
     - 19,900
     - 20,146 (484 SRAM input buffers)
   * - pins over the slew limit (finish stage's report)
     - 289, 264 of them diodes, worst 1.64 ns
     - 17, 16 of them on the clock net from bank 1's access gate, worst 1.04 ns
   * - setup at ss (finish stage, extracted)
     - -0.829 ns, TNS -61.65 ns
     - -0.864 ns, TNS -69.14 ns
   * - hold at ff (finish stage, extracted)
     - +0.003 ns
     - -0.010 ns, ``acq_stripe[17]`` to its issue register

Sign-off's antenna check found no net over the ratio, its DRC no marker,
and its routing check no marker, open or short. Each failed only on its
pending row (the 30 nets, ``m4.2`` and the router's met4 markers at the
bank-3 pin), which now had nothing under it::

    FAIL  antenna      1 of 2 items passed, 122 s
            fail pending/nets: nothing fails under the pending row lock_manager:antenna:nets: remove the row
    FAIL  drc          3 of 4 items passed, 2894 s
            fail pending/rule/m4.2: nothing fails under the pending row lock_manager:drc:rule/m4.2: remove the row
    FAIL  routing      6 of 7 items passed, 3259 s
            fail pending/rules/Metal_Spacing/met4: nothing fails under the pending row lock_manager:routing:rules/Metal_Spacing/met4: remove the row

The other groups of sign-off were not run on this build. Run 10, whose
grid is still run 9's, routed without the bank-3 marker as well, so the
marker also depends on the wiring round the pin. The halo removes the
cramped strap end that every marker so far sat in. Run 10's 43 antenna nets
stay on the pending list until a build with these changes and run 10's flow
has been checked.

The two longest SRAM input wires, bank 0's way-0 ``addr0[1]`` and
``addr0[2]``, are on the macro's west edge, which is flush with the core.
Their buffers went to the north-west corner, about 140 um of wire away, and
the route stage's ``repair_design`` found those stubs slow (1.24 ns on the
global routes) and split each with a ``buf_16``. Legalising put the new
buffers in the channel east of the macro, so each pin is now driven through
about 1 mm of wire. Both pass the antenna rule. Marking the stubs
``dont_touch`` stops the split (checked on this run's clock-tree database)
but leaves the 1.24 ns slew, so the pins that face the core's west and east
edges want a stronger buffer or a gap beside the end columns. Neither was
tried.

Timing was not repaired for any of this. The worst setup path is now a
recovery check from the reset synchroniser to ``u_core.u_window.decided[542]``,
and the 10 ps hold miss at ff is on an input port path, so both belong to
the timing work.
