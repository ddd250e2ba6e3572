# Clock insertion delay and skew at one corner
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl

# Limits (ns)
set insertion_limit 3.5
set skew_limit 0.6

set role [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build_dir/final.odb"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/tests/layout"}]
set report_file [expr {[info exists ::env(SKEW_REPORT)] ? $::env(SKEW_REPORT) : "$layout_dir/clock_skew.$role.txt"}]
set shown 5

proc fail {message} {
    puts "clock_skew $::role: FAIL $message"
    exit 1
}

# Parasitics by corner
set notes {}
switch $role {
    slow {
        set spef_default $report_dir/final.slow.spef
    }
    fast {
        set spef_default $report_dir/final.fast.spef
    }
    typical {
        set spef_default $report_dir/final.typical.spef
    }
    default {
        fail "unknown corner $role, not slow, fast or typical"
    }
}
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : $spef_default}]
set liberty_corner [dict get $corners $role]

foreach input [list $database $spef [cell_lib $liberty_corner]] {
    if {![file readable $input]} {
        fail "no input $input"
    }
}
foreach macro $macros {
    if {![file readable [macro_lib $macro]]} {
        fail "no input [macro_lib $macro]"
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
    flow::constrain func
} message]} {
    fail "cannot set up the session: $message"
}

# Register and macro clock pins, clock gates aside
set block [ord::get_db_block]
proc is_clock_pin {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [string match clk* [[$iterm getMTerm] getName]]
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

set netlist_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[is_clock_pin $iterm]} {
            dict set netlist_pins $iterm 1
        }
    }
}

# Clock pins reached by each tree
set traced {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set pins {}
    foreach net [flow::clock_nets_of [list [$bterm getNet]]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
                dict set pins $iterm 1
            }
        }
    }
    dict set traced $port $pins
}

# Each clock net must have parasitics from the SPEF. A SPEF from another run
# leaves nets out, and their wires would count as nothing.
set tree_nets {}
foreach port $clock_ports {
    foreach net [flow::clock_nets_of [list [[$block findBTerm $port] getNet]]] {
        dict set tree_nets $net 1
    }
}
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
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
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "cannot find the unannotated driver $name"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {[dict exists $tree_nets $net]} {
        lappend bare [$net getName]
    }
}
if {[llength $bare]} {
    fail "[llength $bare] clock nets have no parasitics in $spef: [lrange $bare 0 4]"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc listed {items} {
    set names {}
    foreach item [lrange $items 0 4] {
        lappend names [pin_name $item]
    }
    if {[llength $items] > 5} {
        lappend names "and [expr {[llength $items] - 5}] more"
    }
    return [join $names {, }]
}

if {[catch {
    set failures {}
    set handle [open $report_file w]
    puts $handle "Clock arrival at every sink, corner $role ($liberty_corner), [file tail $spef], $database"
    foreach note $notes {
        puts $handle "Note: $note"
        puts "note: $note"
    }
    set timed {}
    foreach port $clock_ports {
        set clock [get_clocks -quiet $port]
        if {$clock eq "" || ![get_property $clock is_propagated]} {
            lappend failures "$port is not a propagated clock"
            continue
        }
        set edge [sta::time_sta_ui [$clock time rise]]

        # Timed sinks, without the gate latches
        set sinks {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![is_clock_pin $iterm]} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                lappend failures "$port: no arrival at [pin_name $iterm]"
                continue
            }
            set late [expr {$late - $edge}]
            set early [expr {$early - $edge}]
            if {$early <= 0.0} {
                lappend failures "$port: [pin_name $iterm] is reached at $early ns, as by an ideal clock"
            }
            lappend sinks [list $late $early $iterm]
            dict set timed $iterm $port
        }

        # Sink count against the netlist
        set missing {}
        foreach iterm [dict keys [dict get $traced $port]] {
            if {![dict exists $timed $iterm]} {
                lappend missing $iterm
            }
        }
        set traced_count [dict size [dict get $traced $port]]
        if {[llength $sinks] != $traced_count || [llength $missing]} {
            lappend failures "$port sink count: the timer has [llength $sinks], the netlist $traced_count clock pins on the tree; not timed: [listed $missing]"
        }
        if {![llength $sinks]} {
            lappend failures "$port reaches no sink"
            continue
        }

        # Figures
        set by_late [lsort -real -index 0 $sinks]
        set by_early [lsort -real -index 1 $sinks]
        set late_min [lindex $by_late 0 0]
        set late_max [lindex $by_late end 0]
        set early_min [lindex $by_early 0 1]
        set early_max [lindex $by_early end 1]
        set late_sum 0.0
        set early_sum 0.0
        set macro_pins 0
        foreach sink $sinks {
            set late_sum [expr {$late_sum + [lindex $sink 0]}]
            set early_sum [expr {$early_sum + [lindex $sink 1]}]
            if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
                incr macro_pins
            }
        }
        set count [llength $sinks]
        set late_skew [expr {$late_max - $late_min}]
        set early_skew [expr {$early_max - $early_min}]

        set lines {}
        lappend lines [format "%s: %d sinks (%d macro clock pins), netlist %d" $port $count $macro_pins $traced_count]
        lappend lines [format "  late rise arrival:  min %.3f  mean %.3f  max %.3f ns, skew %.3f ns" $late_min [expr {$late_sum / $count}] $late_max $late_skew]
        lappend lines [format "  early rise arrival: min %.3f  mean %.3f  max %.3f ns, skew %.3f ns" $early_min [expr {$early_sum / $count}] $early_max $early_skew]
        lappend lines "  latest sinks (late arrival):"
        foreach sink [lrange [lreverse $by_late] 0 [expr {$shown - 1}]] {
            lappend lines [format "    %.3f ns  %s" [lindex $sink 0] [pin_name [lindex $sink 2]]]
        }
        lappend lines "  earliest sinks (early arrival):"
        foreach sink [lrange $by_early 0 [expr {$shown - 1}]] {
            lappend lines [format "    %.3f ns  %s" [lindex $sink 1] [pin_name [lindex $sink 2]]]
        }
        foreach line $lines {
            puts $line
            puts $handle $line
        }

        if {$late_max > $insertion_limit} {
            lappend failures [format "%s insertion delay %.3f ns at %s, over %.1f ns" $port $late_max [pin_name [lindex $by_late end 2]] $insertion_limit]
        }
        foreach {side skew} [list late $late_skew early $early_skew] {
            if {$skew > $skew_limit} {
                lappend failures [format "%s skew %.3f ns on %s arrival, over %.1f ns" $port $skew $side $skew_limit]
            }
        }

        puts $handle "  every sink, late and early rise arrival (ns):"
        foreach sink [lreverse $by_late] {
            puts $handle [format "    %7.3f %7.3f  %s" [lindex $sink 0] [lindex $sink 1] [pin_name [lindex $sink 2]]]
        }
    }

    # Unclocked pins in the netlist
    set unclocked {}
    foreach iterm [dict keys $netlist_pins] {
        if {![dict exists $timed $iterm]} {
            lappend unclocked $iterm
        }
    }
    set timed_count [dict size $timed]
    puts "clock pins: netlist [dict size $netlist_pins], timed sinks $timed_count"
    if {[llength $unclocked] || $timed_count != [dict size $netlist_pins]} {
        lappend failures "sink count: [dict size $netlist_pins] clock pins in the netlist, $timed_count timed sinks; not timed: [listed $unclocked]"
    }
} message]} {
    fail "cannot measure: $message"
}

foreach failure $failures {
    puts $handle "FAIL $failure"
}
close $handle
puts "report: $report_file"
if {[llength $failures]} {
    foreach failure $failures {
        puts "  $failure"
    }
    fail "[llength $failures] failures"
}
puts "clock_skew $role: PASS insertion within $insertion_limit ns and skew within $skew_limit ns on every clock"
