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
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Each pin's box grown by the given room, except toward a pin of another
# trunk. There the two windows stop short of the midline between the pins,
# so that a trunk cannot pass from one window into the next on met1 or met2.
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
            if {$other_net eq $net} {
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
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            dict set marked $name 1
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

# The given trunks and every trunk with a pin within the distance (um) of
# one of theirs. A delay cell abuts its leaf, so the trunk into the delay
# cell and the one out of it meet within a micron, and one of them routed
# again round the other held fixed can find no room (run r32).
proc trunk::with_neighbours {nets distance} {
    set reach [expr {round($distance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set given {}
    set boxes {}
    foreach net $nets {
        dict set given $net 1
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set result $nets
    foreach net [nets] {
        if {[dict exists $given $net]} {
            continue
        }
        set near 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach other $boxes {
                lassign $other x0 y0 x1 y1
                if {[$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach
                        && [$box yMin] <= $y1 + $reach && [$box yMax] >= $y0 - $reach} {
                    set near 1
                }
            }
        }
        if {$near} {
            lappend result $net
        }
    }
    return $result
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
proc trunk::route {drc_report} {
    set trunks [nets]
    take_guides
    give_guides $trunks
    block $trunks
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

# The given trunks routed again on their own, every other trunk held as
# it is
proc trunk::reroute {nets drc_report} {
    set given {}
    foreach net $nets {
        dict set given $net 1
    }
    set others {}
    foreach net [nets] {
        if {![dict exists $given $net]} {
            lappend others $net
        }
    }
    take_guides
    hold $others
    give_guides $nets
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    block $nets
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    unblock
    release
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            error "trunks: [$net getName] not routed"
        }
    }
    puts "trunks: [llength $nets] nets routed again, [markers $drc_report] router markers"
    give_guides [others $nets]
}
