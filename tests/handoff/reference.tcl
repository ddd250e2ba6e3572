# Reference registers of one hand-off SDC, in OpenROAD as sign-off times
source flow/lock_manager/setup.tcl

set role $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corner [dict get $corners $role]
set dir $::env(HANDOFF_DIR)
set sdc $dir/${design}_${mode}_$corner.sdc
set tolerance 0.001
proc fail {message} {
    puts "readback: fail $message"
    exit 1
}

# The SRAM masters come from their LEFs, so that the SDC's rule leaves their
# clock pins out of the mean as it does on the layout.
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef $macro_dir/lef/$macro.lef
    }
    read_liberty [cell_lib $corner]
    foreach macro $macros {
        read_liberty $macro_dir/lib/${macro}_TT_1p8V_25C.lib
    }
    read_verilog $dir/$design.v
    link_design $design
    read_spef $dir/${design}_$corner.spef
    read_sdc $sdc
} message]} {
    fail $message
}

# Registers named in the header
set named {}
set handle [open $sdc]
while {[gets $handle line] >= 0} {
    if {[regexp {^# (\S+) port delays count from (\S+), whose clock arrives at ([-0-9.]+) ns early and ([-0-9.]+) ns late$} \
            $line -> clock pin early late]} {
        if {[dict exists $named $clock]} {
            fail "the header of $sdc names two registers for $clock"
        }
        dict set named $clock [list $pin $early $late]
    }
}
close $handle

# The register nearest the mean arrival with this corner's SPEF
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc offset {pin mean} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [list $early $late [expr {abs(($early + $late) / 2 - $mean)}]]
}
set results {}
foreach clock $clock_ports {
    if {![dict exists $named $clock]} {
        fail "the header of $sdc names no register for $clock"
    }
    lassign [dict get $named $clock] name header_early header_late
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        fail "$clock register $name of the header is not in the netlist"
    }
    set mean [mean_clock_arrival $clock]
    set picked [lindex [at_mean_arrival $clock] end]
    lassign [offset $pins $mean] early late off
    lassign [offset $picked $mean] picked_early picked_late best
    if {$off > $best + $tolerance} {
        fail [format "%s port delays count from %s, %.4f ns from the mean arrival of %.4f ns; the rule picks %s, %.4f ns from it" \
            $clock $name $off $mean [get_full_name $picked] $best]
    }
    if {abs($early - $header_early) > $tolerance || abs($late - $header_late) > $tolerance} {
        fail [format "%s register %s arrives at %.4f and %.4f ns with this SPEF, the header gives %.4f and %.4f ns" \
            $clock $name $early $late $header_early $header_late]
    }
    lappend results [format "%s from %s (%.4f ns from the mean)" $clock $name $off]
}
puts "readback: pass port delays count from the register nearest the mean arrival with this SPEF: [join $results {; }]"
