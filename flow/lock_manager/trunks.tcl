# Antenna diodes on the clock trunks, in rounds
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/trunks.tcl

# Only the trunks have wires here, so only they are checked. A trunk that
# breaks the ratio gets a diode beside the gate. If a trunk has a new diode,
# a marker of the router or a stretch off met3 and met4, every trunk is
# routed again as in the trunk pass, the diodes' pins with windows of their
# own. Routed again alone, beside the others held as fixed wiring, a trunk
# kept only the layer's spacing from them, or with blockages round them
# found no room beside the clock gates (runs r37 and r38).
# Routed again, a trunk can break the ratio where the pass's wire did not,
# since a stretch of met3 counts against the gate alone when it reaches the
# driver only through met4 (run r40). The router keeps the blockages for the
# rest of a session, so each round is a session of its own, and a round that
# leaves nothing to mend ends the rounds.
set round [expr {[info exists ::env(TRUNKS_ROUND)] ? $::env(TRUNKS_ROUND) : 1}]
set settled $report_dir/5_trunks.settled
set stray_file $report_dir/5_trunks.strays
if {$round == 1} {
    file delete $settled $stray_file
} elseif {[file exists $settled]} {
    set handle [open $settled]
    puts "trunks: settled in round [string trim [read $handle]], round $round not needed"
    close $handle
    exit
}

set ::clock_tree_built 1
if {$round == 1} {
    flow::open_stage 5_trunk_pass
    set markers $report_dir/5_trunk_pass.drc.rpt
} else {
    flow::open_stage 5_trunks
    set markers $report_dir/5_trunks_[expr {$round - 1}].drc.rpt
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc settle {file round} {
    set handle [open $file w]
    puts $handle $round
    close $handle
}

# Trunks that need routing again: a check of the wires as they are. The
# stretches away from pins are kept for every later route of the stage.
proc trunks_to_mend {trunks markers} {
    set marked [trunk::marked $markers]
    set stretched [trunk::stretched $trunks $::trunk_access_length]
    puts "trunks: [llength $marked] trunks with router markers, [llength $stretched] with stretches off the trunk layers"
    set handle [open $::stray_file a]
    foreach stray $trunk::strays {
        puts $handle $stray
    }
    close $handle
    return [lsort -unique [concat $marked $stretched]]
}

proc read_strays {} {
    set strays {}
    if {[file exists $::stray_file]} {
        set handle [open $::stray_file]
        foreach line [split [string trim [read $handle]] \n] {
            if {$line ne ""} {
                lappend strays $line
            }
        }
        close $handle
    }
    return $strays
}

set trunks [trunk::nets]
set before {}
foreach net $trunks {
    dict set before $net [llength [$net getITerms]]
}
set repaired {}
if {[check_antennas -report_file $report_dir/5_trunks_$round.antenna.rpt] > 0} {
    # Only the trunks keep their guides for the repair. Given a guide but no
    # wire, a net is judged on a wire built from its guides, which put 404
    # diodes on signal nets of run r25's first start.
    trunk::take_guides
    trunk::give_guides $trunks
    repair_antennas $diode_cell -iterations 1 -ratio_margin $routed_antenna_margin
    trunk::give_guides [trunk::others $trunks]

    foreach net $trunks {
        if {[llength [$net getITerms]] > [dict get $before $net]} {
            lappend repaired $net
        }
    }
}
puts "trunks: round $round, diodes on [llength $repaired] trunks"
set again [lsort -unique [concat $repaired [trunks_to_mend $trunks $markers]]]
if {[llength $again]} {
    puts "trunks: round $round, [llength $again] trunks with diodes, markers or stretches, every trunk routed again"
    foreach net $trunks {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set markers $report_dir/5_trunks_$round.drc.rpt
    trunk::route $markers [read_strays]
    set left [check_antennas -report_file $report_dir/5_trunks.antenna.rpt]
    set again [trunks_to_mend $trunks $markers]
    if {$left == 0 && [llength $again] == 0} {
        settle $settled $round
    }
} else {
    check_antennas -report_file $report_dir/5_trunks.antenna.rpt
    settle $settled $round
}
flow::save 5_trunks
