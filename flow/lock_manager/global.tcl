# Global placement and scan stitching
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/cluster.tcl

flow::open_stage 2_floorplan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops in place of plain ones, before placement sees their size
puts "scan: [scan::swap] flops swapped for scan flops"

# The reset nets reach every flop. Buffering them ahead of placement keeps
# the placer's timing updates local; left whole, each resized flop had the
# timer rebuild a 4,000-pin net.
repair_design -pre_placement

# The hazard window and the decide logic are placed together in the middle
# of the channel between the macro rows. Left to the placer, the window
# followed each bank's macros, and the first-obstacle logic that joins the
# four banks made the decide stage cross the die twice in one cycle (run r09,
# 2.3 to 2.9 mm and 5 ns of buffers on the worst paths). The macro data and
# the write words now cross once each, in the compare and write stages.
set decide_registers {
    u_core.u_window.*
    u_core.compare_op*
    u_core.decide_input*
    u_core.decide_op*
    u_core.u_waiter.stage_*
    u_core.write_stage_way*
    u_core.grant_stage*
    u_core.grant_returned*
    u_core.wake_returned*
    u_core.core_events*
}
# The region is filled to less than the placement density. At 0.6 the
# clock trunks through it failed global routing (GRT-0183, heap underflow).
set decide_density 0.5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $core_middle} {
            set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
        } else {
            set channel_top [expr {min($channel_top, [$box yMin])}]
        }
    }
}
set decide_group [cluster::fence decide [cluster::cone [cluster::registers $decide_registers]] \
    [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {($channel_bottom + $channel_top) / 2.0 / $dbu}] $decide_density 1]

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The region holds during global placement only, so that later repairs can
# put their buffers anywhere. Legalization moves the cells little.
cluster::release $decide_group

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

# No repair treats a net held by case analysis, and scan_mode runs from its
# south pin round the waiter links SRAM to the lock domain's reset bypass
# (1.34 mm in run r16, 1.128 ns at ss behind the port's buf_4 drive, and
# 1.252 ns in run r17 behind a buf_4 of its own). A buf_16 beside the pin
# drives that length within the 1.0 ns limit.
set scan_mode_pin [[[ord::get_db_block] findBTerm scan_mode] getBBox]
insert_buffer -net scan_mode -buffer_cell $scan_mode_buffer -buffer_name scan_mode_input -net_name scan_mode_input_net \
    -location [list [expr {([$scan_mode_pin xMin] + [$scan_mode_pin xMax]) / 2.0 / $dbu}] \
        [expr {([$scan_mode_pin yMin] + [$scan_mode_pin yMax]) / 2.0 / $dbu}]]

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
