# Hand-off views of the routed block
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/grade.tcl

# One corner a session: with several corners loaded, a timing model of the
# fast corner takes the slow corner's delays and hides hold misses above.
set role $::env(HANDOFF_CORNER)
set corner [dict get $corners $role]
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [macro_lef $macro]
}
read_liberty [cell_lib $corner]
foreach macro $macros {
    read_liberty [macro_lib $macro]
}
read_db $build_dir/final.odb
set_thread_count $threads

set ::clock_tree_built 1
flow::constrain
read_spef $report_dir/final.$role.spef

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
    write_sdc -no_timestamp $handoff_dir/${design}_func.sdc
    foreach extension {gds def} {
        file copy -force $build_dir/final.$extension $handoff_dir/$design.$extension
    }
    foreach spef [glob $report_dir/final.*.spef] {
        file copy -force $spef $handoff_dir/$design.[lindex [split [file tail $spef] .] 1].spef
    }
}
