# Grade against looser values
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl

# Grade as written
flow::read_kit
read_db $build_dir/2_floorplan.odb
flow::set_rc
flow::constrain
set rule [[ord::get_db_block] findNonDefaultRule [grade::trunk_rule]]
foreach layer_name $grade::trunk_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] != 2 * [$layer getWidth] || [$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
        puts "FAIL the trunk rule on $layer_name is not twice the kit's width and spacing"
        exit 1
    }
}
puts "ok   the grade as written, with a trunk rule of twice the kit's width and spacing"

# Looser values, one at a time
set failures 0
proc expect_refusal {what variable value command} {
    set kept [set $variable]
    set $variable $value
    if {[catch {uplevel #0 $command} message] && [string match "*looser than the kit's*" $message]} {
        puts "ok   $what refused: $message"
    } else {
        puts "FAIL $what accepted"
        incr ::failures
    }
    set $variable $kept
}

expect_refusal "data transition of 2.0 ns" grade::data_transition 2.0 grade::timing
expect_refusal "clock transition of 1.6 ns" grade::clock_transition 1.6 grade::timing
expect_refusal "negative aging derate" grade::aging -0.02 grade::timing
expect_refusal "trunk width of half the kit's" grade::trunk_width 0.5 grade::trunk_rule
expect_refusal "trunk spacing of 0.9 of the kit's" grade::trunk_spacing 0.9 grade::trunk_rule

if {$failures} {
    puts "grade_looser: $failures cases accepted a looser value"
    exit 1
}
puts "grade_looser: every looser value refused"
