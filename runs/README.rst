Runs
====

One row for each run of the flow that decided something. Slack is setup at
ss_100C_1v60 (with the aging and OCV derate) and hold at ff_n40C_1v95, with
estimated wires before routing and sign-off's extraction after it. Cells
exclude taps and fill. Each record gives the commands, the report lines and
what followed. ``signoff.csv`` holds the figures that the last whole
sign-off run recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Core area (mm2)
     - Cells
   * - r01_core_logic_depth
     - 03e4d95, ab17190
     - synthesis of the lock core alone
     - +1.94 (no wires)
     - 0
     - not run
     - not run
     - not run
     - not run
     - 11,272
   * - r02_first_placement
     - fcac0fc
     - placement
     - -7.433 (-0.30 with ``scan_en`` held)
     - -15478.1 (-3.97)
     - +0.069
     - not run
     - not run
     - 5.014
     - 17,074
   * - r03_trial_placement
     - d0fa1f7
     - placement
     - +0.047
     - 0
     - +0.068
     - not run
     - not run
     - 5.029
     - 17,697
   * - r04_first_route
     - d0fa1f7 (working tree)
     - detailed route
     - -1.756
     - -348.05
     - +0.029
     - 0
     - 2 (router), 56 antenna nets
     - 5.029
     - not counted
   * - r05_first_signoff
     - 2b533bb (database of r04)
     - whole sign-off, FAIL
     - -1.362
     - -185.4
     - +0.068
     - 0
     - 625 m3.6, 10 m1.1, 1 m4.2; 56 antenna nets
     - 5.029
     - 15,102 (synthesis)
   * - r06_fixed_flow
     - 8c363df
     - global route (stopped in routing)
     - -1.383
     - -314.74
     - -0.000
     - 0
     - not run
     - 5.029
     - not counted
   * - r07_full_pass
     - f4c46cc
     - GDS and whole sign-off, FAIL
     - -0.915
     - -54.13
     - +0.094
     - 0
     - 1 (m4.2); 2 router; 30 antenna nets
     - 5.039
     - 19,148 and 5,998 diodes
   * - r08_antenna_rounds
     - 3ac0d4c
     - detailed route, then failed (DPL-0036)
     - -0.982 (global route)
     - -164.20 (global route)
     - -0.001 (global route)
     - 0
     - 2 (router), 30 antenna nets before the failed round
     - 5.039
     - not counted
   * - r09_full_pass
     - a7409f6
     - GDS and whole sign-off, FAIL
     - -0.828
     - -61.72
     - +0.065
     - 0
     - 1 (m4.2); 2 router; 30 antenna nets
     - 5.039
     - 19,900 and 3,799 diodes
   * - r10_new_tree
     - 4e3c6dd (route), 9f50f5b (trees)
     - GDS and whole sign-off, OPEN (ECO stage stopped, finish on the routed database)
     - -1.470
     - -181
     - +0.056
     - 0
     - 0 router; 43 antenna nets
     - 5.039
     - 19,982 and 4,297 diodes
   * - r11 (in r10_new_tree)
     - working tree after c0123a2
     - clock tree (not routed)
     - +0.095 before (placement)
     - not read
     - not read
     - not run
     - not run
     - 5.039
     - not counted
   * - r12_route_fixes
     - 5b60cca
     - GDS; antenna, routing and DRC of sign-off
     - -0.864 (finish stage)
     - -69.14
     - -0.010 (finish stage)
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.039
     - 20,146 and 3,732 diodes
   * - r13_merged_flow
     - b414a32
     - clock tree and route (six threads); ECO stage tried
     - +0.043 (tree stage); -0.980 after the ECO (extracted)
     - -6.06 after the ECO
     - +0.054 (tree stage)
     - 0
     - 0 router; 0 antenna nets
     - 5.039
     - as r14
   * - r14_make_signoff
     - b414a32 (flow), 4723614 (finish)
     - ``make signoff`` in a clean clone, SIGNOFF OPEN; own checks fail on clock skew at ss and the clock-net report
     - -0.545
     - -2.09
     - +0.092
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.039
     - 22,148 and 4,350 diodes
   * - r15_route_estimates
     - b414a32 (databases of r14), scratch scripts
     - clock stage and route stage up to the last repair, on global routes
     - +0.070 (clock stage, placement estimate)
     - 0
     - +0.246 (clock stage)
     - 0
     - not run
     - 5.039
     - not counted
   * - release_1_0 (r16)
     - 2f6437d
     - ``make signoff`` in a clean clone, SIGNOFF FAIL (stale pending rows and 5 slew pins in electrical, setup open); own checks fail on the clock-net report only
     - -0.126
     - -0.186
     - +0.095
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.039
     - 22,031 and 5,114 diodes
   * - r17_scan_mode_buffer
     - 5f0a4d1 (reverted)
     - finish stage; sign-off electrical and slack groups only
     - -0.517
     - -11.79
     - +0.056
     - 0
     - not run
     - 5.039
     - not counted
   * - r18_release_probes
     - 2f6437d (databases of r16), scratch scripts
     - clock stage and global route of r16 read again; setup repair on r16's global routes
     - -0.10 (global-route estimate, after the repair)
     - -0.47
     - not run
     - 0
     - not run
     - 5.039
     - not counted
   * - r19_route_setup_repair
     - 9470816
     - finish stage (clock stage ended with an error after saving, route and finish by hand); sign-off electrical and slack groups
     - -0.095
     - -0.357
     - +0.082
     - 0
     - 0 router; 0 antenna nets
     - 5.039
     - not counted
   * - r20_delay_cells_beside_leaves
     - fa712a5
     - finish stage; sign-off electrical, slack and clock groups; clock-net report
     - +0.068
     - 0
     - +0.082
     - 0
     - 0 router; 0 antenna nets
     - 5.039
     - not counted
   * - release_1_1 (r21)
     - da4cffb
     - ``make signoff`` in a clean clone, SIGNOFF PASS; own checks fail on the clock-net report only (154 exceptions on 91 of 403 nets)
     - +0.131
     - 0
     - +0.079
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.029
     - 21,576 and 5,024 diodes
   * - r22_trunk_stretch_causes
     - da4cffb (databases of r21), ``runs/tools``
     - every clock-net exception of r21 read and sorted by cause; detailed route of r21's guides again, and of the trunks alone
     - not run
     - not run
     - not run
     - 0
     - 0 router (all nets again)
     - 5.029
     - not counted
   * - r23_trunks_routed_first
     - f7c8b3a, c612c1f, f9e51a3 (trials on the databases of r21 and r24)
     - detailed route of the trunks alone with met1 and met2 blocked outside the pin windows; clock-net report on each trial
     - not run
     - not run
     - not run
     - 0
     - 0 to 67 router markers by trial
     - 5.029
     - not counted
   * - r24_trunks_first_route_stage (record in r23)
     - a78727f
     - ``make signoff`` in a clean clone stopped in the finish stage (STA-1670 on the ``lk_clk`` SPEF); clock-net report on 5_route: 285 exceptions on 106 nets
     - +0.284 (global-route estimate)
     - 0
     - -0.043 (global-route estimate)
     - 0
     - 3 router markers; 0 antenna nets
     - 5.029
     - not counted
   * - r25_trunks_held
     - cba419c, d277037 (trials on one build of c415ccb with those changes; ``make signoff`` of cba419c stopped in detail)
     - trunks held as special wiring; trunk antennas repaired in a stage of their own; detail and finish by hand; clock-net report on 5_route: no exception
     - +0.221 (finish, flow's view)
     - 0
     - +0.005 (finish, flow's view)
     - 0
     - 0 router; 0 antenna nets
     - 5.029
     - not counted
   * - r26 (record in release_1_2)
     - d277037
     - ``make signoff`` in a clean clone, SIGNOFF PASS with the ``lock`` group not applicable; own checks pass
     - +0.143
     - 0
     - +0.080
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.029
     - 21,576 and 5,015 diodes
   * - release_1_2 (r27)
     - d277037
     - ``make signoff`` in a clean clone, SIGNOFF PASS; own checks pass, clock-net report with no exception on 403 nets
     - +0.143
     - 0
     - +0.080
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.029
     - 21,576 and 5,015 diodes
   * - r28 (record in r28_trunk_clearance)
     - 8ea62c2
     - ``make flow-finish`` of release 1.2; clock-net report with clearance measured (cca1020): 356 exceptions on 79 nets
     - +0.217 (finish, flow's view)
     - 0
     - +0.007 (finish, flow's view)
     - 0
     - 0 router; 0 antenna nets
     - 5.029
     - 21,576 and 5,015 diodes
   * - r29 (record in r28_trunk_clearance)
     - 0dc2762 with the blockages of 345d959
     - ``make flow-finish``, stopped by hand in detail (2 to 6 met1 shorts from iteration 8, iteration 57 stalled)
     - -0.063 (global-route estimate)
     - -0.069
     - +0.016 (global-route estimate)
     - 0
     - 4 router markers when stopped
     - 5.077
     - not counted
   * - r30 (record in r28_trunk_clearance)
     - 345d959 (detail and finish by hand on r28's trunks database)
     - detail with blockages round the held trunks, finish; clock-net report: no exception, clearance included
     - +0.223 (finish, flow's view)
     - 0
     - +0.009 (finish, flow's view)
     - 0
     - 0 router; 0 antenna nets
     - 5.029
     - 21,576 and 5,017 diodes
   * - r31 (record in r28_trunk_clearance)
     - 049f5e7 with the blockages of 345d959
     - ``make flow-finish``, stopped by hand in the route stage on its estimate
     - -0.809 (global-route estimate)
     - -243.2
     - +0.039 (global-route estimate)
     - 0
     - not run
     - 5.087
     - not counted
   * - r32 (record in r28_trunk_clearance)
     - 19094d1 with the blockages of 345d959
     - ``make flow-finish``, stopped by hand in detail; trunks stage left 2 markers on trunks routed again
     - -0.883 (global-route estimate)
     - -1.708
     - +0.051 (global-route estimate)
     - 0
     - 2 trunk markers
     - 5.077
     - not counted
   * - r33 (record in r28_trunk_clearance)
     - 5dbe59f (r32's build from the clock stage)
     - route and trunks stages; trunks stage left 5 markers, stopped by hand
     - -0.102 (global-route estimate)
     - -0.196
     - +0.159 (global-route estimate)
     - 0
     - 5 trunk markers
     - 5.077
     - not counted
   * - r34 (record in r28_trunk_clearance)
     - 52910d1
     - ``make signoff`` in a clean clone, stopped in the route stage (GRT-0183)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 5.086
     - not counted
   * - r35 (record in r28_trunk_clearance)
     - 52910d1 (r33's placement), with ``-diode_only`` trials on the clock databases of r34 and r35
     - clock and route stages, stopped in the route stage (GRT-0183)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 5.077
     - not counted
   * - r36 (record in r28_trunk_clearance)
     - 9086596 (r34's clock database)
     - route and trunks stages; clock-net report on the trunks database: 5 exceptions
     - +0.095 (global-route estimate)
     - 0
     - +0.248 (global-route estimate)
     - 0
     - 1 trunk marker
     - 5.086
     - not counted
   * - release_1_3 (r37)
     - 9086596
     - ``make signoff`` in a clean clone, SIGNOFF PASS; own checks: clock-net report fails with 5 exceptions on 5 of 398 nets
     - +0.154
     - 0
     - +0.085
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.086
     - 24,227 and 6,110 diodes
   * - r38 (record in r38_trunk_rounds)
     - d53fe3c and uncommitted trunk changes (r37's trunk-pass database)
     - trunk pass and trunks stage by hand; clock-net report on the trunks database: 5 exceptions
     - not timed
     - not timed
     - not timed
     - 0
     - 9 trunk markers
     - 5.086
     - not counted
   * - r39 (record in r38_trunk_rounds)
     - d53fe3c and uncommitted trunk changes (r37's trunk-pass database)
     - trunk pass and trunks stage by hand; clock-net report 0 exceptions; one trunk over the antenna ratio
     - not timed
     - not timed
     - not timed
     - 0
     - 4 markers against blockages
     - 5.086
     - not counted
   * - r40 (record in r38_trunk_rounds)
     - draft of 207277a (r37's clock database)
     - route, trunk pass and one trunks round by hand; clock-net report 0 exceptions; one trunk over the antenna ratio
     - +0.095 (global-route estimate)
     - 0
     - +0.032 (global-route estimate)
     - 0
     - 4 markers against blockages
     - 5.086
     - not counted
   * - r41 (record in r38_trunk_rounds)
     - 207277a, aed14ba (r40's trunks database)
     - trunks rounds 2 and 3 by hand; round 2: 0 trunks over the ratio, clock-net report 0 exceptions
     - not timed
     - not timed
     - not timed
     - 0
     - 2 markers against blockages
     - 5.086
     - not counted
   * - r42 (record in r38_trunk_rounds)
     - aed14ba (r41's round-two database)
     - detail and finish by hand; clock-net report 0 exceptions; signoff groups routing, antenna, slack, electrical, clocks, LVS and DRC pass
     - +0.140
     - 0
     - +0.085
     - 0
     - 0 (DRC and router)
     - 5.086
     - not counted
   * - release_1_4 (r43)
     - b11cf21
     - ``make signoff`` in a clean clone, SIGNOFF PASS; every own check passes, clock-net report with no exception on 398 nets
     - +0.140
     - 0
     - +0.085
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.086
     - 24,227 and 6,123 diodes
   * - r44_clock_slew
     - 3c2348b (rebuilt to the finish stage), 7a71823 (clock stage)
     - 3c2348b: 19 clock-net pins over 0.5 ns at ss, worst 0.694 ns; 7a71823's clock stage: worst 0.381 ns on the global-route estimate
     - +0.146 (flow's view); +0.565 at the clock stage
     - 0
     - -0.024 (flow's view, aging on ff too)
     - not read
     - not run
     - 5.086
     - not counted
   * - release_1_5 (r45)
     - 7a71823
     - ``make signoff`` in a clean clone, SIGNOFF PASS; every own check passes, no clock-net pin over 0.5 ns (worst 0.347 ns at ss), clock-net report with no exception on 403 nets
     - +0.289
     - 0
     - +0.073 (+0.052 at ss)
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.086
     - 24,207 and 5,503 diodes
   * - r46_port_reference
     - 20845e5 (hand-off sessions on the final database of r45), scratch sessions of the former order
     - hand-off views and read-back only; ``lk_clk`` budgets at ss had counted from a register 0.155 ns from the mean, hand-off hold at ss -0.090 ns before and +0.052 ns after
     - +0.294 (hand-off view)
     - 0
     - +0.072 (+0.052 at ss, hand-off view)
     - not run
     - not run
     - 5.086
     - 24,207 and 5,503 diodes
   * - r47_stage_reference
     - 20845e5
     - ``make signoff`` in a clean clone, stopped during sign-off's DRC; slack fails at ss, trunks stage unsettled, clock-net report with 1 exception
     - -0.189
     - -0.189
     - +0.042 (flow's view)
     - not read
     - not run
     - 5.086
     - not counted
   * - release_1_6 (r48)
     - f2efb25
     - ``make signoff`` in a clean clone, SIGNOFF PASS; every own check passes, the hand-off self-test among them; hand-off views count every port delay from the register nearest the mean with their SPEF (hold at ss +0.052 ns), final database equal to release 1.5's
     - +0.289
     - 0
     - +0.073 (+0.052 at ss)
     - 0
     - 0 (DRC and router); 0 antenna nets
     - 5.086
     - 24,207 and 5,503 diodes
