# Clock trees
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/grade.tcl
source flow/lib/clock_tree.tcl

flow::open_stage 3_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each clock is built from its sinks up to branches, and from the top down
# above them. See the specification, section Clock trees.
foreach port $clock_ports {
    tree::build $port $clock_leaf_limit $clock_leaf_span $clock_gated_span $clock_branch_limit $clock_branch_span
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement

# Trunk nets: every clock net from the root to the last buffer level, that
# is each one whose loads are all tree cells
set rule [grade::trunk_rule]
proc assign_trunk_rule {rule} {
    set trunks 0
    foreach net [flow::clock_nets] {
        if {![flow::is_leaf_net $net]} {
            assign_ndr -ndr $rule -net [$net getName]
            incr trunks
        }
    }
    return $trunks
}
assign_trunk_rule $rule

# Early leaves are slowed toward the latest register of their tree. The
# arrivals are judged on global routes, because run r14's routed tree came
# out 0.42 ns earlier to 0.48 ns later than its placement estimate, where
# the wires to the south strip went round the SRAM row.
set ::clock_tree_built 1
flow::constrain
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
global_route -start_incremental
set tree::wires global_routing
foreach port $clock_ports {
    tree::match $port $clock_delay_cells $clock_match_tolerance
}
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew > $report_dir/4_cts.routed_skew.txt
report_clock_latency > $report_dir/4_cts.routed_latency.txt
puts "clock: [assign_trunk_rule $rule] trunk nets take $rule"

# The pairs move after the incremental route is closed. Moved inside it, on
# the placement of commit 537365c, they stopped the router with GRT-0183
# (heap underflow in the maze route of a trunk). The route stage routes
# the trees again from the start.
foreach port $clock_ports {
    tree::abut_delays $port $clock_delay_cells
}

# Port budgets now count from the placed tree's mean arrival. The repairs
# here and in the route stage count them from the register that the SDC
# picks ahead of the estimate. Picked on the estimate instead (run r47), the
# route stage's repairs came out otherwise and left one SRAM address path
# 0.19 ns short at ss once extracted.
flow::constrain
estimate_parasitics -placement
# Setup is repaired here with a margin for what global routing later costs,
# and again on the global routes in the route stage.
set routing_margin 1.0
repair_timing -setup -setup_margin $routing_margin -repair_tns 100

# Hold buffers keep the same margin. Without it the repair put a 1.2 ns
# delay cell on the acq_stripe[5] pin, ahead of the whole fanout, where the
# setup path through the stripe adder then missed by 0.126 ns after routing
# (run r16). With the margin it goes on the short branch instead.
repair_timing -hold -hold_margin $hold_margin -setup_margin $routing_margin

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose

# The tree cells stay where they are from here on. In run r20 the route
# stage's legalization moved two of them by 3 to 5 um, and the incremental
# global route that followed took their trunk 500 um down a channel on met2
# and 300 um along the south strip on met1.
set fixed 0
foreach net [flow::clock_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [flow::is_tree_cell $inst] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
}
puts "clock: $fixed more tree cells fixed in place"

# Reports from the register nearest the mean on the estimate
global_connect
estimate_parasitics -placement
flow::constrain
gate::constraints
report_clock_skew > $report_dir/4_cts.skew.txt
report_clock_latency > $report_dir/4_cts.latency.txt
flow::report_timing_summary 4_cts
flow::save 4_cts
