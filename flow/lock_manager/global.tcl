# Global placement and scan stitching
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

flow::open_stage 2_floorplan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops in place of plain ones, before placement sees their size
puts "scan: [scan::swap] flops swapped for scan flops"

# The reset nets reach every flop. Buffering them ahead of placement keeps
# the placer's timing updates local; left whole, each resized flop had the
# timer rebuild a 4,000-pin net.
repair_design -pre_placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Chains follow the placed flops. The first stage of a synchronizer may not
# end a chain, where it would drive the scan output.
set band [expr {round($scan_row_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach chain [scan::stitch $scan_chains $band *.stage1* $scan_enable] {
    lassign $chain index clock length
    puts "scan: chain $index on $clock, $length flops"
}

# Every port that switches gets a buffer of its own beside its pin, the
# scan ports included. Scan enable and scan mode are held by case analysis
# and are left alone.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# SRAM inputs get a buffer of their own beside the pin when their driver
# is elsewhere. Most of the write-port pins face the outer strips while their
# logic sits in the spine, and the wire around the macro (up to 650 um of met4
# in run r09) then ended on the SRAM's 0.06 um2 gate, beyond what diodes can
# make good.
puts "macros: [llength [flow::buffer_macro_inputs $macro_input_buffer $macro_input_reach]] inputs buffered"

# The scan enable is held in both modes, so only its load matters. It is
# buffered now, from the placed flops, which keeps later repair quick.
flow::repair_net $scan_enable

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
gate::constraints
gate::macros
gate::supplies [list $power_net $ground_net]
flow::report_timing_summary 3_global
flow::save 3_global
