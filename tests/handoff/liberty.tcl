# Read-back of one timing model in OpenSTA
source flow/lock_manager/setup.tcl

set corner [dict get $corners $::env(HANDOFF_CORNER)]
set path $::env(HANDOFF_DIR)/${design}_$corner.lib
proc fail {message} {
    puts "readback: fail $message"
    exit 1
}

if {[catch {read_liberty $path} message]} {
    fail $message
}
set library [sta::find_liberty ${design}_$corner]
if {$library eq "NULL"} {
    fail "no library ${design}_$corner in $path"
}
set cell [$library find_liberty_cell $design]
if {$cell eq "NULL"} {
    fail "no cell $design in ${design}_$corner"
}

set signals {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend signals [get_name [$members next]]
        }
        $members finish
    } elseif {![$port is_pwr_gnd]} {
        lappend signals [get_name $port]
    }
}
$iterator finish

set handle [open $::env(READBACK_PINS) w]
puts $handle [join [lsort -dictionary $signals] \n]
close $handle
puts "readback: pass cell $design with [llength $signals] signal pins"
