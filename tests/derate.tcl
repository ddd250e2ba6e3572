# Late derates in force at one corner
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl

# Expected derates
set ocv 0.05
set aging 0.08
set typical_view 0.10
set tolerance 0.001

set role [expr {[info exists ::env(DERATE_CORNER)] ? $::env(DERATE_CORNER) : "slow"}]
set database [expr {[info exists ::env(DERATE_DB)] ? $::env(DERATE_DB) : "$build_dir/final.odb"}]
set sdc [expr {[info exists ::env(DERATE_SDC)] ? $::env(DERATE_SDC) : "constraints/func.sdc"}]

proc fail {message} {
    puts "derate $::role: FAIL $message"
    exit 1
}

switch $role {
    slow {
        set aged 1
        set spef $report_dir/final.slow.spef
    }
    fast {
        set aged 0
        set spef $report_dir/final.fast.spef
    }
    default {
        fail "unknown corner $role, not slow or fast"
    }
}
set liberty_corner [dict get $corners $role]
set cell_late [expr {(1.0 + $ocv) * ($aged ? 1.0 + $aging : 1.0)}]
set macro_late [expr {(1.0 + $typical_view) * ($aged ? 1.0 + $aging : 1.0)}]

foreach input [list $database $spef $sdc [cell_lib $liberty_corner]] {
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
    source $sdc
} message]} {
    fail "cannot set up the session: $message"
}

# Arcs as {kind from_pin from_edge to_pin to_edge}
# The macros drive dout1 on the falling edge of clk1.
set block [ord::get_db_block]
set arcs {}
foreach port $clock_ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm X] ne "NULL"} {
            lappend arcs [list cell [$inst getName]/[[$iterm getMTerm] getName] rise [$inst getName]/X rise]
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        lappend arcs [list macro $name/clk1 fall $name/dout1\[0\] rise]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend arcs [list cell $name/CLK rise $name/GCLK rise]
    }
}

# Late and early arc delays
proc arc_delays {arcs} {
    set delays {}
    foreach arc $arcs {
        lassign $arc kind from from_edge to to_edge
        set from_pin [get_pins $from]
        set to_pin [get_pins $to]
        set late [expr {[get_property $to_pin arrival_max_$to_edge] - [get_property $from_pin arrival_max_$from_edge]}]
        set early [expr {[get_property $to_pin arrival_min_$to_edge] - [get_property $from_pin arrival_min_$from_edge]}]
        lappend delays [list $late $early]
    }
    return $delays
}

# Derated, then plain
if {[catch {
    set derated [arc_delays $arcs]
    unset_timing_derate
    set plain [arc_delays $arcs]
} message]} {
    fail "cannot measure the arcs: $message"
}

set failures {}
set counts {cell 0 macro 0}
puts [format "%-6s %-90s %9s %9s %7s %7s" kind arc plain_ns late_ns late early]
foreach arc $arcs with $derated without $plain {
    lassign $arc kind from from_edge to to_edge
    lassign $with late early
    lassign $without plain_late plain_early
    if {$plain_late <= 0.0 || $plain_early <= 0.0} {
        lappend failures "$from to $to has no delay to measure"
        continue
    }
    set late_factor [expr {$late / $plain_late}]
    set early_factor [expr {$early / $plain_early}]
    puts [format "%-6s %-90s %9.4f %9.4f %7.4f %7.4f" $kind "$from $to" $plain_late $late $late_factor $early_factor]
    dict incr counts $kind
    set wanted [expr {$kind eq "macro" ? $macro_late : $cell_late}]
    if {abs($late_factor - $wanted) > $tolerance} {
        lappend failures [format "%s %s: late derate %.4f, not %.4f" $kind $to $late_factor $wanted]
    }
}
foreach kind {cell macro} {
    if {![dict get $counts $kind]} {
        lappend failures "no $kind arc was measured"
    }
}

set expected [format "late derate %.4f on cells and %.4f on macros, aging %s" $cell_late $macro_late [expr {$aged ? "included" : "absent"}]]
if {[llength $failures]} {
    foreach failure $failures {
        puts "  $failure"
    }
    fail "[llength $failures] arcs differ from the expected $expected"
}
puts "derate $role: PASS $expected ([dict get $counts cell] cell and [dict get $counts macro] macro arcs)"
