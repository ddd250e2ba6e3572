# Netlist read-back with one SDC and one SPEF
source flow/lock_manager/setup.tcl

set role $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corner [dict get $corners $role]
set dir $::env(HANDOFF_DIR)
set tolerance 0.001
proc fail {message} {
    puts "readback: fail $message"
    exit 1
}

if {[catch {
    read_liberty [cell_lib $corner]
    foreach macro $macros {
        read_liberty $macro_dir/lib/${macro}_TT_1p8V_25C.lib
    }
    read_verilog $dir/$design.v
    link_design $design
    read_sdc $dir/${design}_${mode}_$corner.sdc
    read_spef $dir/${design}_$corner.spef
} message]} {
    fail $message
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [lsort $clock_ports]} {
    fail "clocks $clocks, not $clock_ports"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# Port slacks against the hand-off reference
set reference $::env(HANDOFF_REFERENCE)/ports_${mode}_$corner.txt
if {![file readable $reference]} {
    fail "no port slacks at $reference"
}
set handle [open $reference]
set compared 0
set worst 0.0
while {[gets $handle line] >= 0} {
    set expected [lassign $line port]
    set ports [get_ports -quiet $port]
    if {[llength $ports] != 1} {
        fail "port $port of $reference is not in the netlist"
    }
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} value $expected {
        set slack [get_property $ports $property]
        if {![string is double -strict $slack] || abs($slack) >= 1e30} {
            set slack INF
        }
        if {$slack eq "INF" || $value eq "INF"} {
            if {$slack ne $value} {
                fail "$port $property is $slack, $value with the project SDC"
            }
            continue
        }
        set difference [expr {abs($slack - $value)}]
        if {$difference > $tolerance} {
            fail [format "%s %s is %.4f ns, %.4f ns with the project SDC" $port $property $slack $value]
        }
        set worst [expr {max($worst, $difference)}]
        incr compared
    }
}
close $handle

set signals [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
set handle [open $::env(READBACK_PINS) w]
puts $handle [join $signals \n]
close $handle
puts [format "readback: pass %d ports, clocks %s; %d port slacks equal to those of the project SDC (largest difference %.4f ns); worst setup %.3f ns, hold %.3f ns" \
    [llength $signals] [join $clocks " and "] $compared $worst \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
