# Every stretch of a clock trunk off met3 and met4, with what lies around
# its pin. The stretches are found as tests/clock_nets.tcl finds them; this
# script only describes them.
#   TRUNK_DB      routed database (default build/flow/lock_manager/final.odb)
#   TRUNK_TABLE   output table (default build/tests/layout/trunk_stretches.txt)
#   TRUNK_ALL     1 to list the stretches within the access length too
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl

set database [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "$build_dir/final.odb"}]
set table [expr {[info exists ::env(TRUNK_TABLE)] ? $::env(TRUNK_TABLE) : "build/tests/layout/trunk_stretches.txt"}]
set list_all [expr {[info exists ::env(TRUNK_ALL)] && $::env(TRUNK_ALL)}]
set trunk_layers {met3 met4}
set access_length 5.0
set window 1.2

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]

proc um {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Wire shapes of a net as {layers box via}
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set path_pin [$path cget -iterm]
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            set pin [expr {[$shape cget -iterm] ne "NULL" ? [$shape cget -iterm] : $path_pin}]
            set path_pin NULL
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape cget -layer] getName]]
            }
            lappend shapes [list $layers [box_of $box] [$box isVia] $pin]
        }
    }
    return $shapes
}

proc shape_length {corners} {
    lassign $corners x0 y0 x1 y1
    set long [expr {max($x1 - $x0, $y1 - $y0)}]
    set short [expr {min($x1 - $x0, $y1 - $y0)}]
    return [expr {($long - $short) / $::dbu}]
}

proc off_trunk {layers} {
    foreach layer $layers {
        if {$layer in $::trunk_layers} {
            return 0
        }
    }
    return 1
}

# Connected groups of off-trunk shapes, as lists of shapes
proc stretch_groups {shapes} {
    set members {}
    foreach item $shapes {
        if {[off_trunk [lindex $item 0]]} {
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
            for {set index 0} {$index < $count} {incr index} {
                if {[lindex $group $index] == $from} {
                    lset group $index $to
                }
            }
        }
    }
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        dict lappend groups [lindex $group $index] [lindex $members $index]
    }
    return [dict values $groups]
}

# Via2 and via3 boxes of a net: where it reaches the trunk layers
proc trunk_vias {shapes} {
    set vias {}
    foreach item $shapes {
        lassign $item layers box via
        if {$via && [lindex $layers 0] eq "met2" && [lindex $layers 1] eq "met3"} {
            lappend vias $box
        }
    }
    return $vias
}

# Trunk nets, as clock_nets.tcl chooses them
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

set trunks {}
foreach port $clock_ports {
    foreach net [flow::clock_nets_of [list [[$block findBTerm $port] getNet]]] {
        foreach iterm [$net getITerms] {
            if {[passes_clock_on $iterm]} {
                lappend trunks $net
                break
            }
        }
    }
}
puts "trunk_stretches: [llength $trunks] trunk nets"

# Stretches of every trunk net, with the pins each one touches
set stretches {}
foreach net $trunks {
    set shapes [net_shapes $net]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins $iterm [box_of [$iterm getBBox]]
    }
    set vias [trunk_vias $shapes]
    foreach group [stretch_groups $shapes] {
        set length 0.0
        set per_layer {}
        set longest {0 {} {}}
        set bounds {}
        foreach item $group {
            lassign $item layers box via
            if {$bounds eq {}} {
                set bounds $box
            } else {
                lassign $bounds x0 y0 x1 y1
                lassign $box a0 b0 a1 b1
                set bounds [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
            }
            if {$via} {
                continue
            }
            set piece [shape_length $box]
            set length [expr {$length + $piece}]
            set layer [lindex $layers 0]
            set before [expr {[dict exists $per_layer $layer] ? [dict get $per_layer $layer] : 0.0}]
            dict set per_layer $layer [expr {$before + $piece}]
            if {$piece > [lindex $longest 0]} {
                lassign $box x0 y0 x1 y1
                set longest [list $piece [lindex $layers 0] [expr {$x1 - $x0 >= $y1 - $y0 ? "horizontal" : "vertical"}]]
            }
        }
        # A shape over a pin of the net, or the start of a path at a pin
        set touched {}
        foreach {iterm pin_box} $pins {
            foreach item $group {
                if {[overlaps [lindex $item 1] $pin_box] || [lindex $item 3] eq $iterm} {
                    lappend touched $iterm
                    break
                }
            }
        }
        set at_port 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach port_box [$bpin getBoxes] {
                    foreach item $group {
                        if {[[$port_box getTechLayer] getName] in [lindex $item 0] && [overlaps [lindex $item 1] [box_of $port_box]]} {
                            set at_port 1
                        }
                    }
                }
            }
        }
        set climbs {}
        foreach via_box $vias {
            foreach item $group {
                if {[lindex $item 0] eq "met2" && [overlaps [lindex $item 1] $via_box]} {
                    lappend climbs $via_box
                    break
                }
            }
        }
        if {$length <= $access_length && ([llength $touched] || $at_port) && !$list_all} {
            continue
        }
        lappend stretches [list $net $length $per_layer $longest $bounds $touched $climbs $group]
    }
}
puts "trunk_stretches: [llength $stretches] stretches listed"

# Windows around the pins that the stretches touch, for the neighbour query
set windows {}
foreach stretch $stretches {
    foreach iterm [lindex $stretch 5] {
        dict set windows $iterm [grow [box_of [$iterm getBBox]] [expr {round($window * $dbu)}]]
    }
}

# Bucketed window index, 20 um buckets
set bucket [expr {round(20 * $dbu)}]
set index {}
dict for {iterm box} $windows {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend index "$bx,$by" $iterm
        }
    }
}

proc windows_at {box} {
    lassign $box x0 y0 x1 y1
    set found {}
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            if {[dict exists $::index "$bx,$by"]} {
                foreach iterm [dict get $::index "$bx,$by"] {
                    if {[overlaps $box [dict get $::windows $iterm]]} {
                        dict set found $iterm 1
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Other nets' wires and the supply grid near each pin, on met1 to met3
set neighbours {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set box [box_of $sbox]
                    foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                        if {$layer ni {met1 met2 met3}} {
                            continue
                        }
                        foreach iterm [windows_at $box] {
                            dict lappend neighbours $iterm [list $layer "$name grid" $box]
                        }
                    }
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni {met1 met2 met3}} {
                        continue
                    }
                    set box [box_of $sbox]
                    foreach iterm [windows_at $box] {
                        dict lappend neighbours $iterm [list $layer "$name grid" $box]
                    }
                }
            }
        }
        continue
    }
    foreach item [net_shapes $net] {
        lassign $item layers box via
        foreach layer $layers {
            if {$layer ni {met1 met2 met3}} {
                continue
            }
            foreach iterm [windows_at $box] {
                if {[$iterm getNet] ne $net} {
                    dict lappend neighbours $iterm [list $layer $name $box]
                }
            }
        }
    }
}

# Other cells near each pin
set cells_near {}
foreach inst [$block getInsts] {
    foreach iterm [windows_at [box_of [$inst getBBox]]] {
        if {[$iterm getInst] ne $inst} {
            dict lappend cells_near $iterm [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
        }
    }
}

# Table
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "Trunk stretches off met3 and met4 in $database"
puts $handle "gcell [um $gcell] um, neighbour window [format %.1f $window] um around the pin"
foreach stretch $stretches {
    lassign $stretch net length per_layer longest bounds touched climbs group
    puts $handle ""
    puts $handle [format "stretch %s %.1f um  layers %s  longest %.1f um %s %s" [$net getName] $length \
        [join [lmap {layer value} $per_layer {format "%s %.1f" $layer $value}] ", "] \
        [lindex $longest 0] [lindex $longest 1] [lindex $longest 2]]
    puts $handle "  bounds [join [lmap value $bounds {um $value}] { }]"
    foreach iterm $touched {
        set inst [$iterm getInst]
        set pin_box [box_of [$iterm getBBox]]
        set role [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        puts $handle [format "  pin %s/%s (%s, %s, %s) at %s" [$inst getName] [[$iterm getMTerm] getName] \
            [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] $role [$inst getOrient] \
            [join [lmap value $pin_box {um $value}] { }]]

        # Guides at the pin
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {met1 met2}} {
                continue
            }
            set guide_box [box_of [$guide getBox]]
            if {[overlaps $guide_box $pin_box]} {
                lassign $guide_box x0 y0 x1 y1
                puts $handle [format "    guide %s %s x %s um at %s %s" $layer [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0]]
            }
        }

        # The same cell's other clock net
        foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                puts $handle "    other clock pin [[$other getMTerm] getName] on [[$other getNet] getName]"
            }
        }

        if {[dict exists $cells_near $iterm]} {
            puts $handle "    cells near: [lsort [dict get $cells_near $iterm]]"
        }

        # Neighbours
        if {[dict exists $neighbours $iterm]} {
            set seen {}
            foreach item [dict get $neighbours $iterm] {
                lassign $item layer name box
                dict lappend seen "$layer $name" $box
            }
            dict for {key boxes} $seen {
                puts $handle "    near $key: [llength $boxes] shapes"
            }
        }
    }
    foreach via_box $climbs {
        puts $handle "  climbs to met3 at [um [expr {([lindex $via_box 0] + [lindex $via_box 2]) / 2}]] [um [expr {([lindex $via_box 1] + [lindex $via_box 3]) / 2}]]"
    }

    # Share of the stretch inside the net's guides of the same layer
    set inside 0.0
    set total 0.0
    foreach item $group {
        lassign $item layers box via
        if {$via} {
            continue
        }
        set piece [shape_length $box]
        set total [expr {$total + $piece}]
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] eq [lindex $layers 0] && [overlaps [box_of [$guide getBox]] $box]} {
                lassign [box_of [$guide getBox]] g0 h0 g1 h1
                lassign $box x0 y0 x1 y1
                set clipped [list [expr {max($x0, $g0)}] [expr {max($y0, $h0)}] [expr {min($x1, $g1)}] [expr {min($y1, $h1)}]]
                set inside [expr {$inside + [shape_length $clipped]}]
                break
            }
        }
    }
    puts $handle [format "  inside its guides %.1f of %.1f um" $inside $total]
    puts $handle "  shapes"
    foreach item $group {
        lassign $item layers box via
        puts $handle "    [join $layers /] [join [lmap value $box {um $value}] { }]"
    }
}
close $handle
puts "trunk_stretches: table $table"
