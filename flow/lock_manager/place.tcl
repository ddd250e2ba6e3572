# Placement repair
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

flow::open_stage 3_global
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Tie cells next to some cells break npc.2, so they keep a site each side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
gate::constraints
flow::report_timing_summary 3_place
flow::save 3_place
