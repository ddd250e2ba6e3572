# Final database and GDS
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/grade.tcl

set ::clock_tree_built 1
flow::open_stage 5_route

gate::macros
gate::supplies [list $power_net $ground_net]

# Nets and instances share one name space in sign-off's netlist reader,
# which stopped on run r14's SRAM input buffers (macro_input10299 both).
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] {
    expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes]} {
    error "finish: [llength $clashes] nets named like instances, first [lindex $clashes 0]"
}

# The database, DEF and netlist are written ahead of extraction, which drops
# the router's minimum-area patches.
write_def $build_dir/final.def
write_verilog $build_dir/final.v
flow::save final

# Extracted parasitics: max RC at the slow corner, min RC at the fast one
# and nominal RC at the typical one
define_process_corner -ext_model_index 0 X
foreach {role rc} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $report_dir/final.$role.spef
}
foreach role {slow fast} {
    read_spef -corner $role $report_dir/final.$role.spef
}
flow::constrain
flow::report_timing_summary final

# The LEF paths of a streamed DEF count from its own folder, so every path
# given to KLayout is absolute.
set lefs [list [file normalize $tech_lef] [file normalize $cell_lef]]
set layouts [list [file normalize $cell_gds]]
foreach macro $macros {
    lappend lefs [file normalize [macro_lef $macro]]
    lappend layouts [file normalize $macro_dir/gds/$macro.gds]
}
exec klayout -zz -r flow/lib/stream.py \
    -rd tech=[file normalize $platform/sky130hd.lyt] \
    -rd lefs=[join $lefs] \
    -rd routed=[file normalize $build_dir/final.def] \
    -rd gds=[join $layouts] \
    -rd top=$design \
    -rd out=[file normalize $build_dir/final.gds] >@ stdout 2>@ stderr
