# Detailed routing of the signal nets, with fill cells
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/trunks.tcl

set ::clock_tree_built 1
flow::open_stage 5_trunks
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill and decap cells go in before detailed routing, since cells added to a
# routed block can break spacing to its wires.
filler_placement [concat $decap_cells $fill_cells]
global_connect

# The trunks stay exactly as the trunk pass left them. They are held as
# special wiring through every pass below, the antenna rounds included, and
# released before the antenna report so that it counts them. Blockages round
# their shapes on the trunk layers keep other nets at twice the spacing.
set trunks [trunk::nets]
trunk::hold $trunks {met3 met4}
detailed_route -output_drc $report_dir/5_route.drc.rpt -droute_end_iter 64 -verbose 1

# The router's wires still break the ratio on some nets that the repair on
# the global routes passed, where a wire went onto another layer or further.
# Diodes go in beside those gates and the router runs again. Fill and decap
# make way first: with the decap cells left in place, run r08's diodes found
# no free site.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    flow::remove_fill
    repair_antennas $diode_cell -iterations 1 -ratio_margin $routed_antenna_margin
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    detailed_route -output_drc $report_dir/5_route.drc.rpt -droute_end_iter 64 -verbose 1
}
trunk::release
check_antennas -report_file $report_dir/5_route.antenna.rpt

# No timing summary here. This session has no global routes to estimate
# from (EST-0026 on about 500 nets), and finish reports the extracted block.
gate::constraints
gate::supplies [list $power_net $ground_net]
flow::save 5_route
