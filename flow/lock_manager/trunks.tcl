# Antenna diodes on the clock trunks
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/trunks.tcl

set ::clock_tree_built 1
flow::open_stage 5_trunk_pass
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the trunks have wires here, so only they are checked. A trunk that
# breaks the ratio gets a diode beside the gate. The trunks with a new diode
# or a marker of the trunk pass, and their neighbours, are routed again while
# the others are held. The router keeps the trunk pass's blockages for the
# rest of a session, hence a stage of its own.
set trunks [trunk::nets]
set before {}
foreach net $trunks {
    dict set before $net [llength [$net getITerms]]
}
set repaired {}
if {[check_antennas -report_file $report_dir/5_trunk_pass.antenna.rpt] > 0} {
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
    puts "trunks: diodes on [llength $repaired] trunks"
}
set marked [trunk::marked $report_dir/5_trunk_pass.drc.rpt]
puts "trunks: [llength $marked] trunks with markers of the trunk pass"
set again [lsort -unique [concat $repaired $marked]]
if {[llength $again]} {
    set again [trunk::with_neighbours $again $trunk_neighbour_reach]
    puts "trunks: [llength $again] trunks to route again, neighbours included"
    trunk::reroute $again $report_dir/5_trunks.drc.rpt
}
check_antennas -report_file $report_dir/5_trunks.antenna.rpt
flow::save 5_trunks
