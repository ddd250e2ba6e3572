# The clock trunks alone, on met3 and met4 down to their pins
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/trunks.tcl

# Trunks first, ahead of every signal net. See the specification, section
# Clock trees. The detailed router keeps its own copy of the blockages for
# the rest of the session, so this pass, the trunks' diodes and the signal
# nets are stages of their own (run r23).
set ::clock_tree_built 1
flow::open_stage 5_repair
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
trunk::route $report_dir/5_trunk_pass.drc.rpt
flow::save 5_trunk_pass
