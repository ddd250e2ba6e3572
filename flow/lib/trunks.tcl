# Routed wiring of a net by layer

namespace eval flow {}

# Routed length (um) and narrowest width (um) of a net on each layer
proc flow::wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set layer [[$shape cget -layer] getName]
            set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
            set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            if {[dict exists $layers $layer]} {
                lassign [dict get $layers $layer] total narrowest
                dict set layers $layer [list [expr {$total + $length}] [expr {min($narrowest, $width)}]]
            } else {
                dict set layers $layer [list $length $width]
            }
        }
    }
    return $layers
}

# Trunks are routed ahead of the signal nets, with met1 and met2 blocked
# everywhere except around the trunks' own pins. The router has no layer
# range of its own for a net, and left free it ran trunks along met1 and
# met2 beside their pins (run r22).
namespace eval trunk {
    variable guides {}
    variable blockages {}
    variable held {}
    variable guards {}
    variable strays {}
    variable accesses {}
}

# Clock nets that drive a tree cell, as the clock-net report counts them
proc trunk::nets {} {
    set nets {}
    foreach net [flow::clock_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![flow::is_tree_cell $inst]} {
                continue
            }
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set drives 1
                }
            }
            if {$drives} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Guides of every net are kept aside and handed back per net
proc trunk::take_guides {} {
    variable guides
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        set items {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend items [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        if {[llength $items]} {
            dict set guides $net $items
        }
    }
}

proc trunk::give_guides {nets} {
    variable guides
    foreach net $nets {
        if {![dict exists $guides $net]} {
            continue
        }
        foreach item [dict get $guides $net] {
            lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
}

proc trunk::drop_guides {nets} {
    foreach net $nets {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
}

# Rectangles that cover the core except the given boxes, band by band
proc trunk::complement {core boxes} {
    lassign $core cx0 cy0 cx1 cy1
    set edges [list $cy0 $cy1]
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x0 < $x1 && $y0 < $y1} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend edges $y0 $y1
        }
    }
    set edges [lsort -integer -unique $edges]
    set clipped [lsort -integer -index 1 $clipped]
    set next 0
    set active {}
    set open {}
    set rectangles {}
    for {set band 0} {$band < [llength $edges] - 1} {incr band} {
        set bottom [lindex $edges $band]
        set top [lindex $edges [expr {$band + 1}]]
        while {$next < [llength $clipped] && [lindex $clipped $next 1] <= $bottom} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set still_active {}
        foreach box $active {
            if {[lindex $box 3] > $bottom} {
                lappend still_active $box
            }
        }
        set active $still_active

        # Free stretches of this band
        set free {}
        set x $cx0
        foreach box [lsort -integer -index 0 $active] {
            lassign $box x0 y0 x1 y1
            if {$x0 > $x} {
                lappend free "$x $x0"
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $cx1} {
            lappend free "$x $cx1"
        }

        # A stretch that continues the one below grows upward
        set still {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set still $span [dict get $open $span]
            } else {
                dict set still $span $bottom
            }
        }
        dict for {span start} $open {
            if {![dict exists $still $span]} {
                lassign $span x0 x1
                lappend rectangles [list $x0 $start $x1 $bottom]
            }
        }
        set open $still
    }
    dict for {span start} $open {
        lassign $span x0 x1
        lappend rectangles [list $x0 $start $x1 $cy1]
    }
    return $rectangles
}

# Blockages on met1 and met2 over the core except each trunk pin's box,
# grown on every side by room for the via stack
proc trunk::block {nets} {
    variable blockages
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grow [expr {round($::trunk_window * [$tech getDbUnitsPerMicron])}]
    set span [expr {round($::trunk_pin_span * [$tech getDbUnitsPerMicron])}]
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend pins [list $net {*}[middle [$iterm getBBox] $span]]
        }
    }
    set gap [expr {round($::trunk_separation * [$tech getDbUnitsPerMicron])}]
    set least [expr {round($::trunk_window_least * [$tech getDbUnitsPerMicron])}]
    set windows [separate $pins $grow $gap $least]
    set core [$block getCoreArea]
    set rectangles [complement [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $windows]
    foreach layer_name $::trunk_blocked_layers {
        set layer [$tech findLayer $layer_name]
        foreach rectangle $rectangles {
            lassign $rectangle x0 y0 x1 y1
            lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }
    puts "trunks: [llength $windows] pin windows, [llength $blockages] blockages"
}

# The middle of a pin's box, at most the given span (dbu) long on each axis.
# A clkinv_16 has a pin 8.6 um long on met1 and another 9.9 um long on li1.
# With the window over the whole pin, a trunk ran 6 um along met1 above its
# own pin to join two via stacks (run r37). Both pins have metal across their
# middle.
proc trunk::middle {box span} {
    set corners {}
    foreach {low high} [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        if {$high - $low > $span} {
            set low [expr {($low + $high - $span) / 2}]
            set high [expr {$low + $span}]
        }
        lappend corners $low $high
    }
    lassign $corners x0 x1 y0 y1
    return [list $x0 $y0 $x1 $y1]
}

# Each pin's box grown by the given room, except toward any other trunk pin.
# There the two windows stop short of the midline between the pins, so that
# a trunk cannot pass from one window into the next on met1 or met2. Two pins
# of one trunk are kept apart too: with their windows joined, a trunk ran
# 5.6 um of met1 and met2 from one pin to the next (run r37).
proc trunk::separate {pins grow gap least} {
    set windows {}
    foreach pin $pins {
        lassign $pin net x0 y0 x1 y1
        set left [expr {$x0 - $grow}]
        set bottom [expr {$y0 - $grow}]
        set right [expr {$x1 + $grow}]
        set top [expr {$y1 + $grow}]
        foreach other $pins {
            lassign $other other_net ox0 oy0 ox1 oy1
            if {$other eq $pin} {
                continue
            }
            if {$ox1 <= $left - $grow || $ox0 >= $right + $grow || $oy1 <= $bottom - $grow || $oy0 >= $top + $grow} {
                continue
            }
            set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
            set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
            if {$gap_x >= $gap_y} {
                if {$ox0 >= $x1} {
                    set right [expr {min($right, $x1 + ($ox0 - $x1 - $gap) / 2)}]
                } else {
                    set left [expr {max($left, $x0 - ($x0 - $ox1 - $gap) / 2)}]
                }
            } else {
                if {$oy0 >= $y1} {
                    set top [expr {min($top, $y1 + ($oy0 - $y1 - $gap) / 2)}]
                } else {
                    set bottom [expr {max($bottom, $y0 - ($y0 - $oy1 - $gap) / 2)}]
                }
            }
        }
        lappend windows [list [expr {min($left, $x0 - $least)}] [expr {min($bottom, $y0 - $least)}] \
            [expr {max($right, $x1 + $least)}] [expr {max($top, $y1 + $least)}]]
    }
    return $windows
}

proc trunk::unblock {} {
    variable blockages
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set blockages {}
}

proc trunk::markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# Trunks that a router report names
proc trunk::marked {report} {
    set marked {}
    if {[file exists $report]} {
        set handle [open $report]
        set text [read $handle]
        close $handle
        # A marker between a trunk and a blockage of the pass goes with the
        # blockage, and it is not counted.
        foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
            if {[string match "*obstruction:*" $sources]} {
                continue
            }
            foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set marked $name 1
            }
        }
    }
    set nets {}
    foreach net [nets] {
        if {[dict exists $marked [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Trunks with a connected stretch of wire off met3 and met4 that is longer
# than the given length (um), or that touches no pin of the trunk, a port's
# pin included. The trunk pass of run r37 left one of 3.4 um on met1 where a
# trunk dipped into the window of another trunk's pin, and others along long
# pins.
proc trunk::stretched {nets length} {
    variable strays
    variable accesses
    set strays {}
    set accesses {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {$length * $dbu}]
    set result {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        # Shapes off the trunk layers as {layers box}
        set shapes {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape cget -layer] getName]]
                }
                if {[llength [lsearch -all -inline -regexp $layers {^met[34]$}]]} {
                    continue
                }
                lappend shapes [list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$box isVia]]
            }
        }
        # Connected groups: shapes that share a layer and touch
        set count [llength $shapes]
        set group {}
        for {set index 0} {$index < $count} {incr index} {
            lappend group $index
        }
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $shapes $first] first_layers first_box
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $shapes $second] second_layers second_box
                set shared 0
                foreach layer $first_layers {
                    if {$layer in $second_layers} {
                        set shared 1
                    }
                }
                if {!$shared || ![touch $first_box $second_box]} {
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
        set lengths {}
        set at_pin {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $shapes $index] layers box via
            set key [lindex $group $index]
            lassign $box x0 y0 x1 y1
            set long [expr {$via ? 0 : max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
            dict incr lengths $key $long
            foreach pin $pins {
                if {[touch $box $pin]} {
                    dict set at_pin $key 1
                }
            }
        }
        set marked 0
        dict for {key total} $lengths {
            if {$total > $limit || ![dict exists $at_pin $key]} {
                set marked 1
            }
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $shapes $index] layers box via
                if {[lindex $group $index] != $key} {
                    continue
                }
                if {[dict exists $at_pin $key]} {
                    lappend accesses $box
                } elseif {!$via && [lindex $layers 0] in $::trunk_blocked_layers} {
                    lappend strays [list [lindex $layers 0] {*}$box]
                }
            }
        }
        if {$marked} {
            lappend result $net
        }
    }
    return $result
}

# Met1 and met2 blocked round stretches that an earlier route ran away from
# any pin, given as {layer x0 y0 x1 y1}. The router ran one trunk of run r47
# 1.5 um along met2 across another trunk's pin in every round, where it had
# room on met3. Each blockage is grown by the given room (um) so that the
# stretch cannot move a track aside, unless it would then come within the
# spacing of a via stack that the last check found at a trunk pin.
proc trunk::block_strays {boxes room} {
    variable blockages
    variable accesses
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set grow [expr {round($room * $dbu)}]
    set clear [expr {round($::trunk_separation * $dbu)}]
    foreach item [lsort -unique $boxes] {
        lassign $item layer_name x0 y0 x1 y1
        set grown [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        foreach access $accesses {
            lassign $access ax0 ay0 ax1 ay1
            if {[touch $grown [list [expr {$ax0 - $clear}] [expr {$ay0 - $clear}] [expr {$ax1 + $clear}] [expr {$ay1 + $clear}]]]} {
                set grown [list $x0 $y0 $x1 $y1]
                break
            }
        }
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$grown]
    }
    puts "trunks: [llength [lsort -unique $boxes]] stretches away from pins blocked"
}

proc trunk::touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Every net but the given ones
proc trunk::others {nets} {
    set given {}
    foreach net $nets {
        dict set given $net 1
    }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $given $net]} {
            lappend others $net
        }
    }
    return $others
}

# The trunks alone; then every net has its guides again
proc trunk::route {drc_report {strays {}}} {
    set trunks [nets]
    take_guides
    give_guides $trunks
    block $trunks
    if {[llength $strays]} {
        block_strays $strays $::trunk_stray_room
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    unblock
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            error "trunks: [$net getName] not routed"
        }
    }
    puts "trunks: [llength $trunks] nets routed, [markers $drc_report] router markers"
    give_guides [others $trunks]
}

# While other nets are routed, every trunk stands as special wiring, a
# copy of its own wire, and the router routes round it. Read back as an
# ordinary net, a trunk was either routed again on met1 and met2 (with
# guides) or left with markers on its own jogs (without), run r23.
# The wire itself is detached meanwhile, since the router replaces the wire
# of every net that is not fixed, and the pins' stored access points are
# cleared, since the router writes them back for special nets' pins from a
# pin access that it never ran (a crash otherwise).
proc trunk::hold {nets {guarded_layers {}}} {
    variable held
    set held {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    set extent [$via getBBox]
                    set x [expr {[$box xMin] - [$extent xMin]}]
                    set y [expr {[$box yMin] - [$extent yMin]}]
                    odb::dbSBox_create $swire $via $x $y STRIPE
                    foreach layer_box [$via getBoxes] {
                        set layer [$layer_box getTechLayer]
                        if {[$layer getName] in $guarded_layers} {
                            guard $layer [expr {[$layer_box xMin] + $x}] [expr {[$layer_box yMin] + $y}] \
                                [expr {[$layer_box xMax] + $x}] [expr {[$layer_box yMax] + $y}]
                        }
                    }
                } else {
                    # A box of any shape type but NONE is read at its own size
                    odb::dbSBox_create $swire [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                    if {[[$shape cget -layer] getName] in $guarded_layers} {
                        guard [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
        }
        $wire detach
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
            $iterm clearPrefAccessPoints
        }
        lappend held [list $net $wire]
    }
    drop_guides $nets
    variable guards
    puts "trunks: [llength $held] nets held as special wiring, [llength $guards] blockages round them"
}

# The router keeps only the layer's own spacing from special wiring, and from
# a blockage. A blockage one spacing wider than the trunk shape therefore
# keeps other nets twice the spacing away.
proc trunk::guard {layer x0 y0 x1 y1} {
    variable guards
    set grow [$layer getSpacing]
    lappend guards [odb::dbObstruction_create [ord::get_db_block] $layer \
        [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# The copies go and the trunks are ordinary nets again, with their wires
# as the trunk pass left them
proc trunk::release {} {
    variable held
    variable guards
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
    set guards {}
    foreach item $held {
        lassign $item net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        $wire attach $net
    }
    puts "trunks: [llength $held] nets released"
    set held {}
}
