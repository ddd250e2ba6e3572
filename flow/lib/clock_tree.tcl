# Clock tree: leaves and branches from the sinks up, then a balanced binary
# tree from the top down, driven from the clock pin

namespace eval tree {
    variable buffer sky130_fd_sc_hd__clkbuf_16
    variable inverter sky130_fd_sc_hd__clkinv_16
    variable gate sky130_fd_sc_hd__sdlclkp_4
    variable count 0
    variable wires placement
}

# Wire estimate for matching. On global routes, the nets that matching has
# changed are routed again first.
proc tree::estimate {} {
    variable wires
    if {$wires eq "global_routing"} {
        global_route -end_incremental
        global_route -start_incremental
    }
    estimate_parasitics -$wires
}

# Centre of a pin or an instance, in database units
proc tree::centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree::microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Splits items (each a list of x, y and payload) across the wider extent
# until no group holds more than the limit or spans more than span (um)
proc tree::groups {items limit {span 0}} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [microns [expr {max($width, $height)}]]
    if {[llength $items] <= $limit && ($span == 0 || $widest <= $span || [llength $items] == 1)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    if {[llength $items] <= $limit} {
        set half [expr {[llength $items] / 2}]
        return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [groups [lrange $sorted $half end] $limit $span]]
    }

    # Halves of whole groups, so that the groups come out nearly equal
    set parts [expr {int(ceil([llength $items] / double($limit)))}]
    set cut [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
    return [concat [groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] [groups [lrange $sorted $cut end] $limit $span]]
}

# Items (each a list of x, y and payload) in clusters, joined while any two
# lie within span (um) of each other
proc tree::clusters {items span} {
    set reach [expr {$span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set clusters {}
    foreach item $items {
        lassign $item x y
        set joined [list $item]
        set others {}
        foreach cluster $clusters {
            set near 0
            foreach member $cluster {
                if {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y) <= $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $cluster]
            } else {
                lappend others $cluster
            }
        }
        set clusters [linsert $others end $joined]
    }
    return $clusters
}

# A point outside every macro's halo. A point inside one goes to the side of
# the halo that faces the spine. Run r14 moved such points to the nearest side
# instead, which put a node above spine registers in the south strip, and its
# clock crossed the SRAM row three times on the way to the register block.
# A leaf of a macro clock pin is the exception and goes to the side nearest
# its point, so that it stays beside the pin. On the spine side, the leaf of a
# clk0 pin on the outer edge would reach it round the macro, 410 um away.
proc tree::outside_macros {x y {side spine}} {
    variable keep_outs
    variable spine
    if {![info exists keep_outs]} {
        set halo [expr {round($::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        set keep_outs {}
        set core [[ord::get_db_block] getCoreArea]
        set spine [expr {([$core yMin] + [$core yMax]) / 2}]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
                    [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
    }
    foreach box $keep_outs {
        lassign $box left right bottom top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        if {$side eq "nearest"} {
            set gaps [list [list [expr {$x - $left}] x $left] [list [expr {$right - $x}] x $right] \
                [list [expr {$y - $bottom}] y $bottom] [list [expr {$top - $y}] y $top]]
            lassign [lindex [lsort -integer -index 0 $gaps] 0] gap axis edge
            set $axis $edge
        } elseif {($bottom + $top) / 2 < $spine} {
            set y $top
        } else {
            set y $bottom
        }
    }
    return [list $x $y]
}

# A tree cell at a point, driving the given loads from a net of its own;
# returns its input pin
proc tree::place_cell {clock master x y loads {side spine}} {
    variable count
    set block [ord::get_db_block]
    lassign [outside_macros $x $y $side] x y
    set name clock_${clock}_[incr count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
    foreach load $loads {
        $load connect $net
    }
    return [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
}

# A clock buffer at the centre of its loads
proc tree::drive {clock loads} {
    variable buffer
    set xs [lmap load $loads { lindex [centre $load] 0 }]
    set ys [lmap load $loads { lindex [centre $load] 1 }]
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set side spine
    foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} {
            set side nearest
        }
    }
    return [place_cell $clock $buffer $x $y $loads $side]
}

# Binary tree over nodes (x, y, pin), split by count across the wider
# extent. A node of the result is {x y pin} at the bottom and
# {x y {} left right} above, at the centre of the nodes below it.
proc tree::split {nodes} {
    if {[llength $nodes] == 1} {
        return [lindex $nodes 0]
    }
    set xs [lmap node $nodes { lindex $node 0 }]
    set ys [lmap node $nodes { lindex $node 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set half [expr {[llength $nodes] / 2}]
    set left [split [lrange $sorted 0 [expr {$half - 1}]]]
    set right [split [lrange $sorted $half end]]
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    return [list $x $y {} $left $right]
}

proc tree::depth {node} {
    if {[llength $node] == 3} {
        return 0
    }
    return [expr {1 + max([depth [lindex $node 3]], [depth [lindex $node 4]])}]
}

# Children of a node, with a bottom node that sits higher than the others
# standing in for itself, so that every path has the same number of levels
proc tree::children {node} {
    if {[llength $node] == 3} {
        return [list $node]
    }
    return [lrange $node 3 4]
}

# Builds the tree of one clock port. Registers and macro clock pins are
# taken in leaves of up to leaf_limit within leaf_span um, and leaves in
# branches of up to branch_limit within branch_span um. A binary tree of
# inverters joins the branches from the top down. A clock gate drives leaves
# of its own and hangs one level above the branches, where the gate's delay
# stands in for an inverter and a branch.
proc tree::build {port leaf_limit leaf_span gated_span branch_limit branch_span} {
    variable buffer
    variable inverter
    variable gate
    variable drivers
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set sinks {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            lappend gates $iterm
        } else {
            lappend sinks $iterm
        }
    }

    # Leaves and branches of the free registers
    set leaves {}
    foreach group [groups [lmap sink $sinks { concat [centre $sink] $sink }] $leaf_limit $leaf_span] {
        lappend leaves [drive $port [lmap item $group { lindex $item 2 }]]
    }
    set branches {}
    foreach group [groups [lmap leaf $leaves { concat [centre $leaf] $leaf }] $branch_limit $branch_span] {
        set loads [lmap item $group { lindex $item 2 }]
        set x [expr {round(double([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]]) / [llength $group])}]
        set y [expr {round(double([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]) / [llength $group])}]
        lappend branches [place_cell $port $inverter $x $y $loads]
    }

    # Each gate drives its own leaves, from their centre
    set buffered {}
    foreach pin $gates {
        set cell [$pin getInst]
        set gated [[$cell findITerm GCLK] getNet]
        set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set points {}
        set gated_leaves {}
        foreach group [groups [lmap load $loads { concat [centre $load] $load }] $leaf_limit $gated_span] {
            set leaf [drive $port [lmap item $group { lindex $item 2 }]]
            lappend gated_leaves $leaf
            lappend points [centre $leaf]
        }
        set x [expr {round(double([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points])}]
        set y [expr {round(double([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points])}]
        $cell setLocation {*}[outside_macros $x $y]

        # Several leaves hang from a buffer beside the gate. Driven by the
        # gate alone, the leaves of bank 0's access gate (spread over 600 um
        # around the decide logic in run r13) saw a 0.9 ns edge and arrived
        # 0.6 ns after the free leaves.
        dict set buffered $pin [expr {[llength $gated_leaves] > 1}]
        if {[dict get $buffered $pin]} {
            set gated_leaves [list [place_cell $port $buffer $x $y $gated_leaves]]
        }
        foreach leaf $gated_leaves {
            $leaf connect $gated
        }

        # The wrapper's smallest gate took 1.2 ns to drive two leaves.
        $cell swapMaster [[ord::get_db] findMaster $gate]
    }

    # A free register sees the root, one inverter a level and the branch's
    # inverter, so the root is an inverter when the level count is even.
    set top [split [lmap pin $branches { concat [centre $pin] $pin }]]
    set bottom [depth $top]
    set root_cell [expr {$bottom % 2 ? $buffer : $inverter}]
    set drivers {}
    set pins [build_level $port $top $bottom 0]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set root [place_cell $port $root_cell $x $y $pins]
    $root connect $net

    # A gate joins the level two above the branches, since it stands in for
    # an inverter and a branch. A gate with a buffer of its own joins four
    # levels above them. On run r13's placement, a gate and its buffer took
    # 0.93 ns where an inverter and a branch took 0.44, and the four stages
    # below that level 0.97. Above the first level the level is the root's,
    # and above the root the gate takes the pin's own net.
    set joined {}
    foreach pin $gates {
        set drop [expr {[dict get $buffered $pin] ? 4 : 2}]
        set level [expr {$bottom - $drop}]
        if {$level <= -2} {
            $pin connect $net
            continue
        }
        dict lappend joined $level [concat [centre $pin] $pin]
    }

    # Each gate takes the level's nearest driver, and the gates of one driver
    # hang, by group, from inverters of their own beside it, fed from the
    # driver's input. On the driver's own net, gates from across the die
    # would load one trunk enough to give its far end an edge slower than
    # the clock-net limit.
    set gate_drivers 0
    dict for {level items} $joined {
        if {$level == -1} {
            set candidates [list [list [$root getInst] $x $y]]
        } else {
            set candidates [dict get $drivers $level]
        }
        set hung {}
        foreach item $items {
            lassign $item gate_x gate_y
            set nearest [lindex [lsort -real -index 0 [lmap candidate $candidates {
                list [expr {abs([lindex $candidate 1] - $gate_x) + abs([lindex $candidate 2] - $gate_y)}] $candidate
            }]] 0 1]
            dict lappend hung $nearest $item
        }
        dict for {candidate group_items} $hung {
            lassign $candidate driver driver_x driver_y
            set feed [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
            foreach group [clusters $group_items $gated_span] {
                set input [place_cell $port $inverter $driver_x $driver_y [lmap item $group { lindex $item 2 }]]
                $input connect $feed
                incr gate_drivers
            }
        }
    }
    puts "clock: $port has [llength $leaves] free leaves, [llength $branches] branches, [llength $gates] gates on $gate_drivers inverters, $bottom inverter levels, $root_cell at the pin"
}

# Creates the inverters of a node's level and below, and notes each one
# under its level; returns the input pins that the level above drives
proc tree::build_level {port node bottom level} {
    variable inverter
    variable drivers

    # A branch that sits higher than the others gets the inverters of the
    # levels that it skips, at its own place
    if {[llength $node] == 3} {
        lassign $node x y pin
        for {set skipped [expr {$bottom - 1}]} {$skipped >= $level} {incr skipped -1} {
            set pin [place_cell $port $inverter $x $y [list $pin]]
            dict lappend drivers $skipped [list [$pin getInst] $x $y]
        }
        return [list $pin]
    }
    set pins {}
    foreach child [children $node] {
        lappend pins {*}[build_level $port $child $bottom [expr {$level + 1}]]
    }
    lassign $node x y
    set pin [place_cell $port $inverter $x $y $pins]
    dict lappend drivers $level [list [$pin getInst] $x $y]
    return [list $pin]
}

proc tree::timer_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest arrival (ns) at the register and macro clock pins below a tree
# cell, at the slow corner, with the derates
proc tree::latest {inst} {
    set latest 0.0
    set nets [list [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {![[$cell getMaster] isBlock] && [flow::is_tree_cell $cell]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            set arrival [get_property [timer_pin $iterm] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                set latest [expr {max($latest, $arrival)}]
            }
        }
    }
    return $latest
}

# Delay matching at the leaves. An early leaf keeps its buffer and gets a
# delay cell in front of it, so that its registers see the same sharp edge
# as every other leaf's (run r10 swapped the leaf buffer itself for a slower
# one, and its registers' clock pins then rose in up to 193 ps at the
# typical corner). Each cell's added delay is measured once, on the earliest
# leaf, and every early leaf takes the cell whose delay comes nearest to its
# lead without passing it by more than the tolerance (ns). The wire estimate
# is made again after the changes, and a leaf then late goes back one cell.
proc tree::match {port cells tolerance} {
    variable buffer
    set block [ord::get_db_block]
    set leaves {}
    foreach net [flow::clock_nets_of [list [[$block findBTerm $port] getNet]]] {
        if {![flow::is_leaf_net $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $buffer} {
                lappend leaves [$iterm getInst]
            }
        }
    }
    if {[llength $leaves] < 2} {
        return
    }
    estimate
    set target 0.0
    set arrivals {}
    foreach leaf $leaves {
        set arrival [latest $leaf]
        dict set arrivals $leaf $arrival
        set target [expr {max($target, $arrival)}]
    }

    set sample [lindex [lsort -real -index 1 [lmap leaf $leaves { list $leaf [dict get $arrivals $leaf] }]] 0 0]
    set delay [add_delay $port $sample [lindex $cells 0]]
    set added {}
    foreach cell $cells {
        $delay swapMaster [[ord::get_db] findMaster $cell]
        estimate
        dict set added $cell [expr {[latest $sample] - [dict get $arrivals $sample]}]
    }
    puts "clock: $port delay cells add [lmap {cell time} $added { format "%s %.3f" [string range $cell 17 end] $time }]"

    set delays [dict create $sample $delay]
    foreach leaf $leaves {
        set lead [expr {$target - [dict get $arrivals $leaf]}]
        set best {}
        set error $lead
        dict for {cell time} $added {
            if {$time <= $lead + $tolerance && abs($lead - $time) < $error} {
                set best $cell
                set error [expr {abs($lead - $time)}]
            }
        }
        if {$leaf eq $sample} {
            if {$best eq {}} {
                set best [lindex $cells 0]
            }
            $delay swapMaster [[ord::get_db] findMaster $best]
        } elseif {$best ne {}} {
            set cell [add_delay $port $leaf $best]
            dict set delays $leaf $cell
        }
    }

    # Late leaves step back toward the fastest cell
    set order [lsort -real -index 1 [lmap {cell time} $added { list $cell $time }]]
    for {set round 0} {$round < 4} {incr round} {
        estimate
        set moved 0
        dict for {leaf cell} $delays {
            if {[latest $leaf] <= $target + $tolerance} {
                continue
            }
            set index [lsearch -index 0 $order [[$cell getMaster] getName]]
            if {$index > 0} {
                $cell swapMaster [[ord::get_db] findMaster [lindex $order [expr {$index - 1}] 0]]
                incr moved
            }
        }
        if {!$moved} {
            break
        }
    }
    puts "clock: $port leaves matched to [format %.3f $target] ns at the slow corner, [dict size $delays] of [llength $leaves] delayed"
}

# A delay cell in front of the leaf's input, at the leaf. Returns the cell.
proc tree::add_delay {port leaf cell} {
    set input [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    $input disconnect
    lassign [centre $leaf] x y
    set pin [place_cell $port $cell $x $y [list $input]]
    $pin connect $net
    return [$pin getInst]
}

# Each delay cell goes beside its leaf, output against the leaf's input,
# and both are fixed there. Legalized from the leaf's centre, the delay
# cells of run r16 landed 5 to 19 um away, and the router joined the two
# pins on met1 and met2 (180 of the clock-net report's 327 exceptions).
# The pair takes the nearest span of its row, or of the row above or below,
# that no fixed cell (a tap, another pair) holds.
proc tree::abut_delays {port delay_cells} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set height [$site getHeight]

    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
                dict lappend fixed $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set offsets {}
    foreach rise [list 0 $height -$height] {
        for {set shift 0} {$shift <= 20} {incr shift} {
            lappend offsets [list [expr {$shift * $step}] $rise] [list [expr {-$shift * $step}] $rise]
        }
    }
    set offsets [lsort -command tree::by_distance [lsort -unique $offsets]]

    set abutted 0
    set skipped 0
    foreach inst [$block getInsts] {
        if {![string match clock_${port}_* [$inst getName]] || [[$inst getMaster] getName] ni $delay_cells} {
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            incr skipped
            continue
        }
        set leaf [[lindex $loads 0] getInst]
        set box [$leaf getBBox]
        set delay_width [[$inst getMaster] getWidth]
        set span [expr {$delay_width + [[$leaf getMaster] getWidth]}]
        set found {}
        foreach offset $offsets {
            lassign $offset dx dy
            set x [expr {[$box xMin] - $delay_width + $dx}]
            set y [expr {[$box yMin] + $dy}]
            set orient [row_orient $rows $x $y [expr {$x + $span}]]
            if {$orient eq {} || [taken $fixed $y $x [expr {$x + $span}]]} {
                continue
            }
            set found [list $x $y $orient]
            break
        }
        if {$found eq {}} {
            incr skipped
            continue
        }
        lassign $found x y orient
        set leaf_orient $orient
        if {[output_left [$inst getMaster]]} {
            set orient [dict get {R0 MY MX R180} $orient]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $leaf setOrient $leaf_orient
        $leaf setLocation [expr {$x + $delay_width}] $y
        $inst setPlacementStatus FIRM
        $leaf setPlacementStatus FIRM
        dict lappend fixed $y [list $x [expr {$x + $span}]]
        incr abutted
    }
    puts "clock: $port delay cells beside their leaves: $abutted, left where they were: $skipped"
}

# True when the cell's output pin lies left of its input. Such a delay cell
# (clkbuf_1) is mirrored, because unmirrored its input faced the leaf's
# input, two trunks' pins half a micron apart, and a trunk routed again
# beside the other held could not reach its pin (runs r32 and r33).
proc tree::output_left {master} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            set box [lindex [$mpin getGeometry] 0]
            dict set centres [$mterm getIoType] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![dict exists $centres INPUT] || ![dict exists $centres OUTPUT]} {
        return 0
    }
    return [expr {[dict get $centres OUTPUT] < [dict get $centres INPUT]}]
}

proc tree::by_distance {a b} {
    set da [expr {abs([lindex $a 0]) + 4 * abs([lindex $a 1])}]
    set db [expr {abs([lindex $b 0]) + 4 * abs([lindex $b 1])}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

# Orientation of the row segment at y that holds x0 to x1, or empty
proc tree::row_orient {rows x0 y x1} {
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach segment [dict get $rows $y] {
        lassign $segment low high orient
        if {$x0 >= $low && $x1 <= $high} {
            return $orient
        }
    }
    return {}
}

# True when a fixed cell holds part of x0 to x1 in the row at y
proc tree::taken {fixed y x0 x1} {
    if {![dict exists $fixed $y]} {
        return 0
    }
    foreach span [dict get $fixed $y] {
        lassign $span low high
        if {$x0 < $high && $x1 > $low} {
            return 1
        }
    }
    return 0
}
