# ECO round on the routed database
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set ::clock_tree_built 1
flow::open_stage 5_route
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics extracted with the finish stage's rules, so that the round
# starts from the slack that sign-off will see
define_process_corner -ext_model_index 0 X
foreach {role rc} {slow max fast min} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $report_dir/eco.$role.spef
}
foreach role {slow fast} {
    read_spef -corner $role $report_dir/eco.$role.spef
}
flow::constrain
flow::report_timing_summary eco_before

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
        odb::dbInst_destroy $inst
    }
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement

# Every signal net is routed again. Rerouting only the nets of the changed
# cells left wires that the router refused on nets it had not touched
# (DRT-1010, a diagonal step at an SRAM pin and on reset nets, in run r10).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break the antenna rule again. Diodes go in beside them
# in rounds of one iteration at the route stage's margin, and the router
# follows each. Run r10's single repair of eight iterations at a 50% margin
# stopped with GRT-0232 (congestion) in its incremental global route.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin $routed_antenna_margin
    detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/eco.antenna.rpt

filler_placement [concat $decap_cells $fill_cells]
global_connect
estimate_parasitics -global_routing
flow::constrain
gate::constraints
gate::supplies [list $power_net $ground_net]
flow::report_timing_summary 5_eco
flow::save 5_eco
