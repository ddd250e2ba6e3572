# Abstract read-back in OpenROAD
source flow/lock_manager/setup.tcl

set path $::env(HANDOFF_DIR)/$design.lef
proc fail {message} {
    puts "readback: fail $message"
    exit 1
}

if {[catch {
    read_lef $tech_lef
    read_lef $path
} message]} {
    fail $message
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "no macro $design in $path"
}
if {[$master getType] ne "BLOCK"} {
    fail "$design is of class [$master getType], not BLOCK"
}

set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {!$shapes} {
        fail "pin $name has no shape"
    }
    switch [$mterm getSigType] {
        POWER - GROUND { lappend supplies "$name ([string tolower [$mterm getSigType]], $shapes shapes)" }
        default { lappend signals $name }
    }
}
foreach net [list $power_net $ground_net] {
    if {[$master findMTerm $net] eq "NULL"} {
        fail "no supply pin $net"
    }
}

set handle [open $::env(READBACK_PINS) w]
puts $handle [join [lsort -dictionary $signals] \n]
close $handle
puts [format "readback: pass macro %s %.2f x %.2f um, %d signal pins, supplies %s" $design \
    [expr {[$master getWidth] / double($scale)}] [expr {[$master getHeight] / double($scale)}] \
    [llength $signals] [join $supplies " and "]]
