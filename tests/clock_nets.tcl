# Clock nets above the leaf level
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl

set database [expr {[info exists ::env(CLOCK_NETS_DB)] ? $::env(CLOCK_NETS_DB) : "$build_dir/final.odb"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/tests/layout"}]
set report_file [expr {[info exists ::env(CLOCK_NETS_REPORT)] ? $::env(CLOCK_NETS_REPORT) : "$layout_dir/clock_nets.txt"}]

# Trunk rule
# A stretch off the trunk layers may be 5 um long, a little under two cell
# rows (5.44 um). That is room to climb the via stack from a pin and step
# aside to a track at the doubled spacing, and no room to route along met1
# or met2.
set trunk_layers {met3 met4}
set trunk_factor 2.0
set access_length 5.0

proc fail {message} {
    puts "clock_nets: FAIL $message"
    exit 1
}

if {![file readable $database]} {
    fail "no database $database"
}

# Pin of a tree cell that passes the clock on
proc passes_clock_on {iterm} {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![flow::is_tree_cell $inst]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc drives_sink {iterm} {
    set inst [$iterm getInst]
    return [expr {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || ![flow::is_tree_cell $inst])}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Wire shapes as {layers box pin via}
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set port_boxes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend port_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # The router marks no pin in its wires. A shape over a pin of the net is
    # taken as joined to it, because the via stack sits right above the pin.
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set path_pin [expr {[$path cget -iterm] ne "NULL" || [$path cget -bterm] ne "NULL"}]
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set pin [expr {$path_pin || [$shape cget -iterm] ne "NULL" || [$shape cget -bterm] ne "NULL"}]
            set path_pin 0
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape cget -layer] getName]]
            }
            foreach {layer port_box} $port_boxes {
                if {$layer in $layers && [overlaps $corners $port_box]} {
                    set pin 1
                }
            }
            foreach pin_box $pin_boxes {
                if {[overlaps $corners $pin_box]} {
                    set pin 1
                }
            }
            lappend shapes [list $layers $corners $pin [$box isVia]]
        }
    }
    return $shapes
}

# Centre-line length (um), without the half width at each end
proc shape_length {corners} {
    lassign $corners x0 y0 x1 y1
    set long [expr {max($x1 - $x0, $y1 - $y0)}]
    set short [expr {min($x1 - $x0, $y1 - $y0)}]
    return [expr {($long - $short) / $::dbu}]
}

proc shape_width {corners} {
    lassign $corners x0 y0 x1 y1
    return [expr {min($x1 - $x0, $y1 - $y0) / $::dbu}]
}

# Connected stretches off the trunk layers, as {length at_pin}
proc stretches {shapes} {
    set members {}
    foreach item $shapes {
        lassign $item layers
        set off 1
        foreach layer $layers {
            if {$layer in $::trunk_layers} {
                set off 0
            }
        }
        if {$off} {
            lappend members $item
        }
    }
    set count [llength $members]
    set group {}
    for {set index 0} {$index < $count} {incr index} {
        lappend group $index
    }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $members $first] first_layers first_box
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $members $second] second_layers second_box
            set shared 0
            foreach layer $first_layers {
                if {$layer in $second_layers} {
                    set shared 1
                }
            }
            if {!$shared || ![overlaps $first_box $second_box]} {
                continue
            }
            set from [lindex $group $second]
            set to [lindex $group $first]
            if {$from == $to} {
                continue
            }
            for {set index 0} {$index < $count} {incr index} {
                if {[lindex $group $index] == $from} {
                    lset group $index $to
                }
            }
        }
    }
    set totals {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $members $index] layers corners pin via
        set key [lindex $group $index]
        if {![dict exists $totals $key]} {
            dict set totals $key {0.0 0}
        }
        lassign [dict get $totals $key] length at_pin
        if {!$via} {
            set length [expr {$length + [shape_length $corners]}]
        }
        dict set totals $key [list $length [expr {$at_pin || $pin}]]
    }
    return [dict values $totals]
}

# Boxes of a via on the trunk layers, with the corner of its bounding box
proc via_boxes {via} {
    global via_cache trunk_layer_of
    if {![info exists via_cache($via)]} {
        set extent [$via getBBox]
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[info exists trunk_layer_of($layer)]} {
                lappend boxes [list $trunk_layer_of($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_cache($via) [list [$extent xMin] [$extent yMin] $boxes]
    }
    return $via_cache($via)
}

# A placed via is stored as its bounding box, so the boxes are moved by the
# offset of that box from the via's own.
proc placed_via {via x0 y0 kind} {
    lassign [via_boxes $via] origin_x origin_y boxes
    set dx [expr {$x0 - $origin_x}]
    set dy [expr {$y0 - $origin_y}]
    set shapes {}
    foreach item $boxes {
        lassign $item layer bx0 by0 bx1 by1
        lappend shapes [list $layer $kind [expr {$bx0 + $dx}] [expr {$by0 + $dy}] [expr {$bx1 + $dx}] [expr {$by1 + $dy}]]
    }
    return $shapes
}

# Metal of a net on the trunk layers, as {layer kind x0 y0 x1 y1}, from its
# wire and its special wiring
proc layer_shapes {net} {
    global trunk_layer_of
    set shapes {}
    set prefix [expr {[$net getSigType] in {POWER GROUND} ? "power " : ""}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    lappend shapes {*}[placed_via $via [$box xMin] [$box yMin] "${prefix}via"]
                } elseif {[info exists trunk_layer_of([$shape cget -layer])]} {
                    lappend shapes [list $trunk_layer_of([$shape cget -layer]) "${prefix}wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes {*}[placed_via $via [$box xMin] [$box yMin] "${prefix}via"]
            } elseif {[info exists trunk_layer_of([$box getTechLayer])]} {
                lappend shapes [list $trunk_layer_of([$box getTechLayer]) "${prefix}wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Trunk shapes grown by the layer's limit, filed by tile
proc file_trunk_shape {net layer kind x0 y0 x1 y1} {
    global trunk_shapes near tile limit_of
    set limit $limit_of($layer)
    set index [llength $trunk_shapes]
    lappend trunk_shapes [list $net $kind $x0 $y0 $x1 $y1]
    for {set tx [expr {($x0 - $limit) / $tile}]} {$tx <= ($x1 + $limit) / $tile} {incr tx} {
        for {set ty [expr {($y0 - $limit) / $tile}]} {$ty <= ($y1 + $limit) / $tile} {incr ty} {
            lappend near($layer,$tx,$ty) $index
        }
    }
}

# Clearance from one shape of another net to the trunk shapes of its tiles.
# Returns whether a trunk shape of another net shares a tile with it.
proc measure {owner name kind layer bx0 by0 bx1 by1} {
    global trunk_shapes near tile limit_of closest close_pairs
    set limit $limit_of($layer)
    set measured 0
    set seen {}
    for {set tx [expr {$bx0 / $tile}]} {$tx <= $bx1 / $tile} {incr tx} {
        for {set ty [expr {$by0 / $tile}]} {$ty <= $by1 / $tile} {incr ty} {
            if {![info exists near($layer,$tx,$ty)]} {
                continue
            }
            foreach index $near($layer,$tx,$ty) {
                if {[dict exists $seen $index]} {
                    continue
                }
                dict set seen $index 1
                lassign [lindex $trunk_shapes $index] net trunk_kind ax0 ay0 ax1 ay1
                if {$net eq $owner} {
                    continue
                }
                set measured 1
                set gx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
                set gy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
                if {$gx >= $limit || $gy >= $limit} {
                    continue
                }
                set clearance [expr {$gx > 0 && $gy > 0 ? sqrt($gx * $gx + $gy * $gy) : max($gx, $gy)}]
                if {$clearance >= $limit} {
                    continue
                }
                incr close_pairs

                # Middle of the gap, or of the overlap along an axis
                if {$gx > 0} {
                    set x [expr {$ax1 < $bx0 ? ($ax1 + $bx0) / 2.0 : ($bx1 + $ax0) / 2.0}]
                } else {
                    set x [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2.0}]
                }
                if {$gy > 0} {
                    set y [expr {$ay1 < $by0 ? ($ay1 + $by0) / 2.0 : ($by1 + $ay0) / 2.0}]
                } else {
                    set y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2.0}]
                }
                set key [list $net $name $layer]
                if {![info exists closest($key)] || $clearance < [lindex $closest($key) 0]} {
                    set closest($key) [list $clearance $x $y $trunk_kind $kind]
                }
            }
        }
    }
    return $measured
}

if {[catch {
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [expr {double([$tech getDbUnitsPerMicron])}]

    # Clock nets of each tree
    set clock_of {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "no clock port $port in $database"
        }
        foreach net [flow::clock_nets_of [list [$bterm getNet]]] {
            dict set clock_of $net $port
        }
    }
} message]} {
    fail "cannot read $database: $message"
}

# Report
set handle [open $report_file w]
puts $handle "Clock nets above the leaf level in $database"
puts $handle "Trunks on [join $trunk_layers { and }] at ${trunk_factor}x the technology's width and spacing, with pin access stretches up to $access_length um and clearance to other nets measured"
puts $handle ""
puts $handle [format "%-7s %-62s %-20s %-18s %-5s %10s %9s" clock net driver rule layer length_um width_um]

set exceptions {}
set summary {}
set mixed 0
set trunks {}
foreach net [dict keys $clock_of] {
    set clock [dict get $clock_of $net]
    set above 0
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[passes_clock_on $iterm]} {
            set above 1
        } elseif {[drives_sink $iterm]} {
            incr sinks
        }
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    if {!$above} {
        continue
    }
    if {$sinks} {
        incr mixed
    }
    if {$driver eq ""} {
        set driver "port"
    }
    set name [$net getName]
    dict incr summary "$clock nets"
    lappend trunks $net

    # Non-default rule
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {$rule eq "NULL"} {
        lappend exceptions "$name: no non-default rule"
    } else {
        foreach layer_name $trunk_layers {
            set layer [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                lappend exceptions "$name: rule $rule_name has no $layer_name width"
                continue
            }
            if {[$layer_rule getWidth] < $trunk_factor * [$layer getWidth] || [$layer_rule getSpacing] < $trunk_factor * [$layer getSpacing]} {
                lappend exceptions [format "%s: rule %s gives %s %.2f um wide at %.2f um, under %.1fx the technology's" \
                    $name $rule_name $layer_name [expr {[$layer_rule getWidth] / $dbu}] [expr {[$layer_rule getSpacing] / $dbu}] $trunk_factor]
            }
        }
    }

    # Length and width on each layer
    set shapes [net_shapes $net]
    if {![llength $shapes]} {
        lappend exceptions "$name: not routed"
    }
    set layers {}
    foreach item $shapes {
        lassign $item layer_list corners pin via
        if {$via} {
            continue
        }
        set layer [lindex $layer_list 0]
        set length [shape_length $corners]
        set width [shape_width $corners]
        if {[dict exists $layers $layer]} {
            lassign [dict get $layers $layer] total narrowest
            dict set layers $layer [list [expr {$total + $length}] [expr {min($narrowest, $width)}]]
        } else {
            dict set layers $layer [list $length $width]
        }
    }
    foreach layer [lsort [dict keys $layers]] {
        lassign [dict get $layers $layer] length width
        if {![dict exists $summary "$clock $layer"]} {
            dict set summary "$clock $layer" 0.0
        }
        dict set summary "$clock $layer" [expr {[dict get $summary "$clock $layer"] + $length}]
        puts $handle [format "%-7s %-62s %-20s %-18s %-5s %10.1f %9.2f" $clock $name [string map {sky130_fd_sc_hd__ ""} $driver] $rule_name $layer $length $width]
        if {$layer in $trunk_layers} {
            set wanted [expr {$trunk_factor * [[$tech findLayer $layer] getWidth] / $dbu}]
            if {$width < $wanted - 1e-6} {
                lappend exceptions [format "%s: %s wire %.2f um wide, under %.2f um" $name $layer $width $wanted]
            }
        }
    }

    # Stretches off the trunk layers
    foreach stretch [stretches $shapes] {
        lassign $stretch length at_pin
        if {!$at_pin} {
            lappend exceptions [format "%s: %.1f um off the trunk layers away from any pin" $name $length]
        } elseif {$length > $access_length} {
            lappend exceptions [format "%s: %.1f um off the trunk layers at a pin, over %.1f um" $name $length $access_length]
        }
    }
}

# Clearance on the trunk layers
set limits {}
foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    set trunk_layer_of($layer) $layer_name
    set limit_of($layer_name) [expr {round($trunk_factor * [$layer getSpacing])}]
    lappend limits [format "%.2f um" [expr {$limit_of($layer_name) / $dbu}]]
}
set limits [join [lsort -unique $limits] " or "]
set tile [expr {round(10.0 * $dbu)}]
set trunk_shapes {}
set close_pairs 0
set other_shapes 0
set measured_shapes 0
if {[llength $trunks] && [catch {
    foreach net $trunks {
        foreach shape [layer_shapes $net] {
            file_trunk_shape $net {*}$shape
        }
    }
    if {![llength $trunk_shapes]} {
        error "no trunk shape on [join $trunk_layers { or }]"
    }

    # Wires and special wiring of every net
    foreach net [$block getNets] {
        set name [$net getName]
        foreach shape [layer_shapes $net] {
            lassign $shape layer kind x0 y0 x1 y1
            incr other_shapes
            incr measured_shapes [measure $net $name $kind $layer $x0 $y0 $x1 $y1]
        }
    }

    # Port pins
    foreach bterm [$block getBTerms] {
        set owner [$bterm getNet]
        set name [expr {$owner eq "NULL" ? [$bterm getName] : [$owner getName]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[info exists trunk_layer_of($layer)]} {
                    incr other_shapes
                    incr measured_shapes [measure $owner $name "port pin" $trunk_layer_of($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Instance pins, of masters with pins on the trunk layers
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists pins_on_trunk_layers($master)]} {
            set pins_on_trunk_layers($master) 0
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[info exists trunk_layer_of([$box getTechLayer])]} {
                            set pins_on_trunk_layers($master) 1
                        }
                    }
                }
            }
        }
        if {!$pins_on_trunk_layers($master)} {
            continue
        }
        set kind [expr {[$master isBlock] ? "macro pin" : "cell pin"}]
        foreach iterm [$inst getITerms] {
            set owner [$iterm getNet]
            set name [expr {$owner eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$owner getName]}]
            foreach item [$iterm getGeometries] {
                lassign $item layer box
                if {[info exists trunk_layer_of($layer)]} {
                    incr other_shapes
                    incr measured_shapes [measure $owner $name $kind $trunk_layer_of($layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {!$other_shapes} {
        error "no shape of another net on [join $trunk_layers { or }]"
    }
} message]} {
    puts $handle "\nclearance: not measured, $message"
    close $handle
    fail "clearance not measured: $message"
}

# One exception per trunk net, other net and layer, closest first
set clearances {}
foreach key [array names closest] {
    lassign $key net name layer
    lappend clearances [list [$net getName] $name $layer {*}$closest($key)]
}
foreach item [lsort -real -index 3 $clearances] {
    lassign $item trunk name layer clearance x y trunk_kind kind
    lappend exceptions [format "%s: %s clearance %.2f um to %s at (%.2f, %.2f), under %.2f um (trunk %s to %s)" \
        $trunk $layer [expr {$clearance / $dbu}] $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {$limit_of($layer) / $dbu}] $trunk_kind $kind]
}

# Summary and verdict
puts $handle ""
set trunk_nets 0
foreach clock $clock_ports {
    set count [expr {[dict exists $summary "$clock nets"] ? [dict get $summary "$clock nets"] : 0}]
    incr trunk_nets $count
    set line "$clock: $count nets above the leaf level"
    foreach layer {li1 met1 met2 met3 met4 met5} {
        if {[dict exists $summary "$clock $layer"]} {
            append line [format ", %s %.1f um" $layer [dict get $summary "$clock $layer"]]
        }
    }
    puts $handle $line
    puts $line
}
if {$mixed} {
    puts "$mixed of them also drive registers or macros directly"
    puts $handle "$mixed of them also drive registers or macros directly"
}
if {[llength $trunks]} {
    set line "clearance: [llength $trunk_shapes] trunk shapes on [join $trunk_layers { and }] measured against $measured_shapes shapes of other nets (of $other_shapes on those layers), $close_pairs under $limits"
    puts $handle $line
    puts $line
}
set failing_nets {}
foreach exception $exceptions {
    dict set failing_nets [lindex [split $exception :] 0] 1
}
set verdict "$trunk_nets clock nets above the leaf level, clearance measured, [llength $exceptions] exceptions on [dict size $failing_nets] nets"
puts $handle ""
puts $handle $verdict
foreach exception $exceptions {
    puts $handle "  $exception"
}
close $handle

puts "report: $report_file"
if {!$trunk_nets} {
    fail "no clock net above the leaf level in $database"
}
if {[llength $exceptions]} {
    puts "[llength $exceptions] exceptions:"
    foreach exception [lrange $exceptions 0 29] {
        puts "  $exception"
    }
    if {[llength $exceptions] > 30} {
        puts "  and [expr {[llength $exceptions] - 30}] more in the report"
    }
    fail $verdict
}
puts "clock_nets: PASS $trunk_nets clock nets above the leaf level, clearance measured, no exception"
