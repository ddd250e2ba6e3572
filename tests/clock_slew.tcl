# Clock-net slew at one corner and mode
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl

set role [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : "func"}]
set database [expr {[info exists ::env(SLEW_DB)] ? $::env(SLEW_DB) : "$build_dir/final.odb"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/tests/layout"}]
set report_file [expr {[info exists ::env(SLEW_REPORT)] ? $::env(SLEW_REPORT) : "$layout_dir/clock_slew.$mode.$role.txt"}]
set shown 5

proc fail {message} {
    puts "clock_slew $::mode $::role: FAIL $message"
    exit 1
}

if {![dict exists $corners $role]} {
    fail "unknown corner $role"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
set spef [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : "$report_dir/final.$role.spef"}]
set liberty_corner [dict get $corners $role]
foreach input [list $database $spef [cell_lib $liberty_corner]] {
    if {![file readable $input]} {
        fail "no input $input"
    }
}

if {[catch {
    read_liberty [cell_lib $liberty_corner]
    foreach macro $macros {
        read_liberty [macro_lib $macro]
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    flow::constrain $mode
} message]} {
    fail "cannot set up the session: $message"
}

# The SDC sets the clock-path limit from the grade. The timer does not
# report clock pins over it, so every pin of the trees is read here.
if {![info exists grade::clock_transition] || ![string is double -strict $grade::clock_transition]} {
    fail "the constraints set no clock transition limit"
}
set limit $grade::clock_transition

# Every clock net needs parasitics from the SPEF, or its wire counts as
# nothing
set block [ord::get_db_block]
set nets [flow::clock_nets]
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    }
    if {$net in $nets} {
        lappend bare [$net getName]
    }
}
if {[llength $bare]} {
    fail "[llength $bare] clock nets have no parasitics in $spef: [lrange $bare 0 4]"
}

# Slew at every pin of every clock net, the ports included
set pins {}
foreach port $clock_ports {
    lappend pins [list $port [get_ports $port]]
}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend pins [list $name [sta::find_pin $name]]
    }
}
set slews {}
set unread {}
foreach item $pins {
    lassign $item name pin
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unread $name
        continue
    }
    lappend slews [list $name $slew]
}
if {[llength $unread]} {
    fail "no slew at [llength $unread] clock pins: [lrange $unread 0 4]"
}
set slews [lsort -real -decreasing -index 1 $slews]
set over [lmap item $slews { expr {[lindex $item 1] > $limit ? $item : [continue]} }]

set handle [open $report_file w]
puts $handle "Clock-net slew, mode $mode, corner $role ($liberty_corner), [file tail $spef], $database"
puts $handle [format "%d pins on %d clock nets, limit %.3f ns, %d over" [llength $slews] [llength $nets] $limit [llength $over]]
foreach item $slews {
    puts $handle [format "%.4f %s" [lindex $item 1] [lindex $item 0]]
}
close $handle

set worst [lindex $slews 0]
if {[llength $over]} {
    set named [lmap item [lrange $over 0 [expr {$shown - 1}]] { format "%s %.4f ns" {*}$item }]
    fail "[llength $over] clock pins over [format %.3f $limit] ns: [join $named {, }]"
}
puts [format "clock_slew %s %s: PASS %d pins on %d clock nets within %.3f ns, worst %.4f ns at %s" \
    $mode $role [llength $slews] [llength $nets] $limit [lindex $worst 1] [lindex $worst 0]]
