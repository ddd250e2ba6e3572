# Clock trees
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/grade.tcl
source flow/lib/clock_tree.tcl

flow::open_stage 3_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Each clock is built from its sinks up: leaves of up to 30 registers or
# macro clock pins within 80 um, then buffers over up to 12 nodes a level. A
# clock gate drives leaves of its own and stands at the level above the
# leaves in place of a buffer. On the tree builder's own trees every lk_clk
# sink arrived after 3.8 ns at the slow corner (run r04). Leaves of 40
# without a span limit reached 480 ps of clock-pin slew at the typical
# corner (run r07), where the limit is 150 ps.
foreach port $clock_ports {
    tree::build $port $clock_leaf_limit $clock_leaf_span $clock_branch_limit
}

# The tree's top sits at the centre of its sinks, a long wire from the clock
# pin that the port's own driver took 1.2 ns to charge at the slow corner.
# A root buffer just inside each clock pin takes that wire instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inset [expr {5 * $dbu}]
foreach port $clock_ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -net $port -buffer_cell $clock_root_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${port}_root
}

# Trunk nets: every clock net from the root to the last buffer level, that
# is each one whose loads are all tree cells
set rule [grade::trunk_rule]
set trunks 0
foreach net [flow::clock_nets] {
    if {![flow::is_leaf_net $net]} {
        assign_ndr -ndr $rule -net [$net getName]
        incr trunks
    }
}
puts "clock: $trunks trunk nets take $rule"

# Port budgets now count from the placed tree's mean arrival.
set ::clock_tree_built 1
flow::constrain
estimate_parasitics -placement
# Setup is repaired here with the margin that global routing later costs
# (up to 2.4 ns at the slow corner), since repair after routing is too slow.
set routing_margin 1.0
repair_timing -setup -setup_margin $routing_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
gate::constraints
report_clock_skew > $report_dir/4_cts.skew.txt
report_clock_latency > $report_dir/4_cts.latency.txt
flow::report_timing_summary 4_cts
flow::save 4_cts
