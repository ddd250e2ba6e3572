# Clock tree built level by level from the sinks up

namespace eval tree {
    variable buffer sky130_fd_sc_hd__clkbuf_16
    variable gate sky130_fd_sc_hd__sdlclkp_4
    variable count 0
}

# Centre of a pin or an instance, in database units
proc tree::centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items (each a list of x, y and payload) across the wider extent
# until no group holds more than the limit or spans more than span (um)
proc tree::groups {items limit {span 0}} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($width, $height) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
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

# A point outside every macro's halo, moved to the nearest side of the halo
# it falls in
proc tree::outside_macros {x y} {
    variable keep_outs
    if {![info exists keep_outs]} {
        set halo [expr {round($::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        set keep_outs {}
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
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# A clock buffer at the centre of its loads, which move from their net onto
# the buffer's new net; returns the buffer's input pin
proc tree::drive {clock loads} {
    variable buffer
    variable count
    set block [ord::get_db_block]

    set xs [lmap load $loads { lindex [centre $load] 0 }]
    set ys [lmap load $loads { lindex [centre $load] 1 }]
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [outside_macros $x $y] x y

    set name clock_${clock}_[incr count]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $loads {
        $load connect $net
    }
    return [$inst findITerm A]
}

# Builds the tree of one clock port. Registers and macro clock pins are
# taken in leaves of up to leaf_limit within leaf_span um; each clock gate drives leaves of its
# own and takes the place of a buffer at the level above the leaves, so that
# gated and free registers sit behind the same number of stages. Higher
# levels join up to branch_limit nodes each, until one node is left.
proc tree::build {port leaf_limit leaf_span branch_limit} {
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

    # Leaves of the free registers, then the buffers above them
    set nodes {}
    foreach group [groups [lmap sink $sinks { concat [centre $sink] $sink }] $leaf_limit $leaf_span] {
        lappend nodes [drive $port [lmap item $group { lindex $item 2 }]]
    }
    set level {}
    foreach group [groups [lmap node $nodes { concat [centre $node] $node }] $branch_limit] {
        lappend level [drive $port [lmap item $group { lindex $item 2 }]]
    }

    # Each gate drives its own leaves, from their centre
    foreach gate $gates {
        set cell [$gate getInst]
        set gated [[$cell findITerm GCLK] getNet]
        set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set leaves {}
        foreach group [groups [lmap load $loads { concat [centre $load] $load }] $leaf_limit $leaf_span] {
            set leaf [drive $port [lmap item $group { lindex $item 2 }]]
            $leaf connect $gated
            lappend leaves [centre $leaf]
        }
        set x [expr {round(double([tcl::mathop::+ {*}[lmap point $leaves { lindex $point 0 }]]) / [llength $leaves])}]
        set y [expr {round(double([tcl::mathop::+ {*}[lmap point $leaves { lindex $point 1 }]]) / [llength $leaves])}]
        $cell setLocation {*}[outside_macros $x $y]

        # The wrapper's smallest gate took 1.2 ns to drive two leaves.
        $cell swapMaster [[ord::get_db] findMaster $tree::gate]
        lappend level $gate
    }

    while {[llength $level] > 1} {
        set above {}
        foreach group [groups [lmap node $level { concat [centre $node] $node }] $branch_limit] {
            lappend above [drive $port [lmap item $group { lindex $item 2 }]]
        }
        set level $above
    }
    [lindex $level 0] connect $net
}
