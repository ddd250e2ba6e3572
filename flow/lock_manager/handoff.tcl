# Hand-off views of the routed block
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/handoff.tcl
source flow/grade.tcl

# One corner a session: with several corners loaded, a timing model of the
# fast corner takes the slow corner's delays and hides hold misses above.
# A session writes the constraints of one mode (func or shift), or the
# timing model.
set role $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set mode [expr {$view eq "shift" ? "shift" : "func"}]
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

# Parasitics ahead of the constraints, because the SDC picks the register
# that its port delays count from out of the clock arrivals of the moment.
set spef $report_dir/final.$role.spef
read_spef $spef
set ::clock_tree_built 1
flow::constrain $mode

# The model times its ports without the SDC's loads. A load changed after
# the session has timed is timed wrongly until the parasitics are read
# again.
if {$view eq "model"} {
    set_load 0 [all_inputs]
    set_load 0 [all_outputs]
    read_spef $spef
}

set handoff_dir $build_dir/handoff
set work_dir $report_dir/handoff
file mkdir $handoff_dir $work_dir
set written $work_dir/${view}_$corner.sdc
write_sdc -no_timestamp $written

# Constraints that stand alone
if {$view ne "model"} {
    set header [list \
        "# $design, mode $mode, at $corner with propagated clocks" \
        "# Port delays count from the clock ports. Each was set against the register" \
        "# clock pin nearest the mean clock arrival, whose arrival at this corner is" \
        "# added here, late for -max and early for -min."]
    set resolved [handoff::standalone_sdc $written $handoff_dir/${design}_${mode}_$corner.sdc $header]
    puts "handoff: $resolved port delays resolved to numbers in ${design}_${mode}_$corner.sdc"
    handoff::write_port_slacks $work_dir/ports_${mode}_$corner.txt
}

# Timing model. write_timing_model leaves every derate out, so the model is
# written plain and the same paths are measured with and without the
# grade's derates, then put into it.
if {$view eq "model"} {
    set lines [handoff::read_lines $written]
    set input_delays {}
    foreach delay [handoff::port_delays $lines] {
        lassign $delay index direction side value pin port
        if {$direction eq "input"} {
            dict set input_delays $port $side [list $value $pin]
        }
    }
    set derates [handoff::derates $lines]

    set derated [handoff::model_timing $input_delays]
    unset_timing_derate
    set plain [handoff::model_timing $input_delays]
    write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/${design}_${corner}_plain.lib

    set cell_late [handoff::derate $derates cell late]
    set comment [format "%s at %s, with the derates of the grade: cells %.3f late and %.3f early, nets %.3f and %.3f" \
        $design $corner $cell_late [handoff::derate $derates cell early] \
        [handoff::derate $derates net late] [handoff::derate $derates net early]]
    foreach macro $macros {
        if {[dict exists $derates lib_cell:$macro]} {
            append comment [format ", %s %.3f and %.3f" $macro \
                [handoff::derate $derates lib_cell:$macro late] [handoff::derate $derates lib_cell:$macro early]]
        }
    }
    set arcs [handoff::derate_model $work_dir/${design}_${corner}_plain.lib $handoff_dir/${design}_$corner.lib \
        $plain $derated $cell_late $comment]
    puts "handoff: ${design}_$corner.lib with $arcs arcs derated ($comment)"
    foreach clock $clock_ports {
        puts [format "handoff: %s tree %.3f to %.3f ns plain, %.3f to %.3f ns derated" $clock \
            [dict get $plain [list tree $clock rise min]] [dict get $plain [list tree $clock rise max]] \
            [dict get $derated [list tree $clock rise min]] [dict get $derated [list tree $clock rise max]]]
    }
}

# Physical views and parasitics, once. Fill, tap and decap cells have no
# signal pin and stay out of the netlist; the diodes stay, because the SPEF
# names their pins.
if {$role eq "slow" && $view eq "func"} {
    write_verilog -remove_cells [list {*}$fill_cells {*}$decap_cells $tap_cell] $handoff_dir/$design.v
    foreach extension {gds def} {
        file copy -force $build_dir/final.$extension $handoff_dir/$design.$extension
    }
    foreach {spef_role spef_corner} $corners {
        file copy -force $report_dir/final.$spef_role.spef $handoff_dir/${design}_$spef_corner.spef
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
