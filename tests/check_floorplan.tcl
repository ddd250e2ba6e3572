# Floorplan and scan targets on the placed database
source flow/lock_manager/setup.tcl
source flow/lib/scan.tcl
source flow/lib/trunks.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_global"}]
set failures 0

proc verdict {what problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $what"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        if {[llength $problems] > 10} {
            puts "     and [expr {[llength $problems] - 10}] more"
        }
    } else {
        puts "ok   $what"
    }
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Layer limits of sign-off
set handle [open signoff/$design.limits.toml]
set limits [read $handle]
close $handle
regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> limit_top
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply

# Kit and macro views
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef [macro_lef $macro]
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# Utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
    set used [expr {$used + [area_of $inst]}]
}
set core [$floorplan getCoreArea]
set start [expr {$used / ([$core dx] * double([$core dy]))}]
set problems {}
if {abs($start - $utilization) > 0.005} {
    lappend problems [format "floorplan utilization %.2f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}
verdict [format "utilization %.2f%% at the floorplan (target %.0f%%)" [expr {100 * $start}] [expr {100 * $utilization}]] $problems

# Placed database
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $inst]}]
}
puts [format "     %.2f%% in $stage, with scan and repair" [expr {100 * $used / ([$core dx] * double([$core dy]))}]]

# Outline
set ratio [expr {[$die dx] / double([$die dy])}]
set problems {}
if {abs($ratio - $aspect) > 0.01 * $aspect} {
    lappend problems [format "die is %.3f to 1" $ratio]
}
verdict [format "outline %.2f x %.2f um, %.3f to 1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio] $problems

# Macro rows and columns
set macro_boxes {}
set columns {}
set problems {}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[regexp {u_bank(\d+)\.u_way(\d+)\.} $name -> bank way]} {
        set row [expr {$way == 0 ? "north" : "south"}]
        set column [expr {$bank < 2 ? $bank : $bank + 1}]
    } elseif {[string match *u_waiter.u_context.* $name]} {
        set row north
        set column 2
    } elseif {[string match *u_waiter.u_links.* $name]} {
        set row south
        set column 2
    } else {
        lappend problems "$name is no known macro"
        continue
    }
    dict set columns $row $column $inst

    set wanted [expr {$row eq "north" ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        lappend problems "$name is [$inst getOrient], not $wanted"
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($row eq "north") != ($centre > $middle_y)} {
        lappend problems "$name is not in the $row row"
    }

    # Read port toward the spine
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]]} {
            set pin_y [[$iterm getBBox] yMin]
            if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
                incr low
            } else {
                incr high
            }
        }
    }
    if {($row eq "north" && $high) || ($row eq "south" && $low) || $low + $high == 0} {
        lappend problems "$name has its read port away from the spine"
    }
}
foreach row {north south} {
    if {![dict exists $columns $row] || [dict size [dict get $columns $row]] != 5} {
        lappend problems "the $row row does not hold five macros"
        continue
    }
    set previous ""
    for {set column 0} {$column < 5} {incr column} {
        set box [[dict get $columns $row $column] getBBox]
        if {$previous ne ""} {
            set channel [expr {([$box xMin] - $previous) / double($dbu)}]
            if {$channel < $macro_channel} {
                lappend problems [format "$row row: channel of %.1f um before column $column" $channel]
            }
        }
        set previous [$box xMax]
    }
    set west [[dict get $columns $row 0] getBBox]
    set east [[dict get $columns $row 4] getBBox]
    if {[$west xMin] != [$core xMin] || [$east xMax] != [$core xMax]} {
        lappend problems "$row row is not flush with the core's west and east edges"
    }
}
verdict "macro rows, order, orientation and read ports" $problems

# Macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name edges} $macro_boxes {
        lassign $edges x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
            lappend problems "[$inst getName] lies in the keep-out of $name"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {name edges} $macro_boxes {
        lassign $edges x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
            lappend problems "row [$row getName] enters the keep-out of $name"
        }
    }
}
verdict "keep-outs of $macro_halo um around the macros" $problems

# Pin sides and layers
set sides {
    west {acq_* rel_* lk_clk lk_rst_n}
    east {gnt_*}
    south {h* scan_*}
}
set problems {}
set spine_low [[dict get $columns south 0] getBBox]
set spine_high [[dict get $columns north 0] getBBox]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set at_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
                if {$layer ne $top_supply_layer || !$at_edge} {
                    lappend problems "supply pin $name on $layer away from the west and east edges"
                }
            }
        }
        if {![llength $pins]} {
            lappend problems "supply $name has no pin"
        }
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        lappend problems "$name has no side in the plan"
        continue
    }
    if {[llength $pins] != 1} {
        lappend problems "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $side {
        west {
            set placed [expr {[$box xMin] == [$die xMin]}]
            set wanted $pin_layer_horizontal
        }
        east {
            set placed [expr {[$box xMax] == [$die xMax]}]
            set wanted $pin_layer_horizontal
        }
        south {
            set placed [expr {[$box yMin] == [$die yMin]}]
            set wanted $pin_layer_vertical
        }
    }
    if {!$placed} {
        lappend problems "$name is not on the $side edge"
    }
    if {$layer ne $wanted} {
        lappend problems "$name is on $layer, not $wanted"
    }
    if {$side in {west east} && ([$box yMin] < [$spine_low yMax] || [$box yMax] > [$spine_high yMin])} {
        lappend problems "$name is beside a macro, not at the spine"
    }
}
verdict "pin sides and layers" $problems

# Scan flops and chains
set problems {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan::twin $master] ne ""} {
        lappend problems "[$inst getName] is a $master, not a scan flop"
    } elseif {[scan::is_scan_flop $inst]} {
        dict set flops [$inst getName] 0
    }
}
set chains [scan::trace]
set planned {}
foreach {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
        lappend planned $clock
    }
}
if {[llength $chains] != [llength $planned]} {
    lappend problems "[llength $chains] chains, not [llength $planned]"
}
set lengths {}
foreach chain $chains {
    lassign $chain index domain members ends
    set wanted [lindex $planned $index]
    if {$domain ne $wanted} {
        lappend problems "chain $index is on $domain, not $wanted"
    }
    if {!$ends} {
        lappend problems "chain $index does not reach scan_out\[$index\]"
    }
    if {[string match *.stage1* [lindex $members end]]} {
        lappend problems "chain $index ends on a synchronizer's first stage"
    }
    foreach name $members {
        if {![dict exists $flops $name]} {
            lappend problems "chain $index holds $name, which is no scan flop"
        } elseif {[dict get $flops $name]} {
            lappend problems "$name is on two chains"
        } else {
            dict set flops $name 1
        }
    }
    dict lappend lengths $wanted [llength $members]
    puts "     chain $index: $domain, [llength $members] flops"
}
dict for {name stitched} $flops {
    if {!$stitched} {
        lappend problems "$name is on no chain"
    }
}
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
        lappend problems "$clock chains differ by $spread flops"
    }
}
verdict "scan chains ([dict size $flops] flops)" $problems

# Routing layers against the limits
set problems {}
foreach {what range} [list signal $signal_layers clock $clock_layers] {
    set top [lindex [split $range -] 1]
    if {[level $top] > [level $limit_top]} {
        lappend problems "$what layers reach $top, above $limit_top"
    }
}
if {$top_supply_layer ne $limit_supply} {
    lappend problems "supply grid ends on $top_supply_layer, not $limit_supply"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $limit_top]} {
                lappend problems "[$bterm getName] has a pin above $limit_top"
            }
        }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set ceiling [level [expr {$supply ? $limit_supply : $limit_top}]]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $ceiling} {
                lappend problems "[$net getName] has a wire on [[$wire getTechLayer] getName]"
            }
        }
    }
    foreach layer [dict keys [flow::wire_layers $net]] {
        if {[level $layer] > $ceiling} {
            lappend problems "[$net getName] is routed on $layer"
        }
    }
}
verdict "routing layers: signals to $limit_top, supplies to $limit_supply" $problems

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
