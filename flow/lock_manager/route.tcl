# Global routing and repair
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set ::clock_tree_built 1
flow::open_stage 4_cts
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
flow::report_timing_summary 5_global_route
write_db $build_dir/5_global_route.odb

# Electrical, setup and hold repair on the routed estimate, then route
# again from scratch.
# Repaired without a margin, the macros' inputs still reached 1.7 ns of
# slew after routing (limit 1.0), once the diodes and the second global
# route were in. With a 30% margin the diodes' own pins still saw up to
# 1.8 ns on 960 pins (run r07), so slew is repaired with a 50% margin.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Global routes cost the decide stage and the SRAM read paths up to 0.5 ns
# against the placement estimate (run r16: -0.45 ns on 128 endpoints), and
# the placement repair cannot see that. On run r16's routes this repair took
# 41 s and left -0.10 ns. The margin covers the spread between the global
# routes and the router's wires.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
global_connect
global_route -congestion_iterations 50 -verbose

# Diodes where a net's metal exceeds the antenna ratio. The global router's
# incremental reroute after the diodes now and then stops on a net that
# crosses an SRAM row (GRT-0183, heap underflow during 3D maze routing, runs
# r34 and r35). The repair then goes on after a full global route, which
# routes such nets.
for {set attempt 1} {[catch {repair_antennas $diode_cell -iterations 8 -ratio_margin $antenna_margin} message]} {incr attempt} {
    puts "route: antenna repair stopped, attempt $attempt: $message"
    if {$attempt == 3} {
        error $message
    }
    global_route -congestion_iterations 50 -verbose
}

# The last electrical repair sees the diodes and the global routes. In run
# r09 the diodes went in after it, and in run r14 it judged the wires from
# placement, so 33 pins at ss ended over the 1.0 ns limit on nets that went
# 3 mm round the SRAM row for 0.5 mm of distance. Rounds go on while the
# global routes show a miss, three at most. The first round repairs even
# when nothing misses the limit itself, so that the margins hold: a channel
# net at 0.85 ns on its global route came out at 1.14 ns in run r19, and a
# net at 0.99 ns at 1.12 ns in run r20.
# A round also follows while setup misses at ss: the electrical repair of run
# r32's first round put three wire buffers into one decide path and took the
# worst slack from +0.15 to -0.88 ns, with no slew left to repair.
for {set round 1} {$round <= 3} {incr round} {
    # The placement estimate clears the resizer's list of changed nets,
    # which the diodes fill and the global-route estimate leaves standing
    # (EST-0104 at the next repair otherwise).
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    puts [format "route: repair round %d, %d slew and capacitance misses, setup worst %.3f ns at ss" $round $misses $worst]
    if {$misses == 0 && $worst >= 0 && $round > 1} {
        break
    }

    # The second global route and the diodes took back 0.12 ns of the
    # setup repair above in run r19, so it is repeated here, ahead of the
    # electrical repair so that the margins have the last word.
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_iterations 50
}
# Summary from the register nearest the mean on the global routes
global_connect
check_placement -verbose
estimate_parasitics -global_routing
flow::constrain
flow::report_timing_summary 5_route_estimate

flow::save 5_repair
