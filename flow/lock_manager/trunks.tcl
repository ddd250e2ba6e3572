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
# breaks the ratio gets a diode beside the gate, and the trunks with a new
# diode are routed again while the others are held. The router keeps the
# trunk pass's blockages for the rest of a session, hence a stage of its own.
set trunks [trunk::nets]
set before {}
foreach net $trunks {
    dict set before $net [llength [$net getITerms]]
}
if {[check_antennas -report_file $report_dir/5_trunk_pass.antenna.rpt] > 0} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin $routed_antenna_margin

    # Without global routes in the session, the repair builds wires for
    # every other net from its guides and leaves them in place.
    set given {}
    foreach net $trunks {
        dict set given $net 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $given $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    set repaired {}
    foreach net $trunks {
        if {[llength [$net getITerms]] > [dict get $before $net]} {
            lappend repaired $net
        }
    }
    puts "trunks: diodes on [llength $repaired] trunks"
    trunk::reroute $repaired $report_dir/5_trunks.drc.rpt
}
check_antennas -report_file $report_dir/5_trunks.antenna.rpt
flow::save 5_trunks
