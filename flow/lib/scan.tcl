# Scan insertion

namespace eval scan {
    variable data_pin SCD
    variable enable_pin SCE
}

# The scan twin of a flop master, or "" for any other cell
proc scan::twin {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master_name -> prefix flop]} {
        return ${prefix}s$flop
    }
    return ""
}

proc scan::is_scan_flop {inst} {
    return [expr {[$inst findITerm $scan::data_pin] ne "NULL" && [$inst findITerm $scan::enable_pin] ne "NULL"}]
}

proc scan::clock_pin {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no clock pin"
}

proc scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan::input_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The clock port that a flop's clock comes from, through clock gates,
# buffers and inverters
proc scan::domain {inst} {
    set net [[clock_pin $inst] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            break
        }
        set cell [$iterm getInst]
        set gate [$cell findITerm CLK]
        if {$gate ne "NULL" && [$cell findITerm GCLK] ne "NULL"} {
            set net [$gate getNet]
        } elseif {[llength [input_of $cell]] == 1} {
            set net [[lindex [input_of $cell] 0] getNet]
        } else {
            break
        }
    }
    error "scan: no clock port found for [$inst getName]"
}

# Every flop becomes its scan twin, which keeps the flop's name and
# connections. Scan data and enable are joined when the chains are stitched.
proc scan::swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[twin [[$inst getMaster] getName]] ne ""} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set twin [twin [[$inst getMaster] getName]]
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: the kit has no $twin for [$inst getName]"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    return [llength $flops]
}

# Flops in serpentine order: rows of the given height from south to north,
# each taken alternately west to east and back
proc scan::serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $x $y [expr {$y / $band}]]
    }
    set ordered {}
    set rows [lsort -integer -index 3 $keyed]
    set direction increasing
    set row ""
    set group {}
    foreach item [concat $rows [list {{} 0 0 end}]] {
        if {[lindex $item 3] ne $row && [llength $group]} {
            foreach entry [lsort -$direction -integer -index 1 $group] {
                lappend ordered [lindex $entry 0]
            }
            set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
            set group {}
        }
        set row [lindex $item 3]
        lappend group $item
    }
    return $ordered
}

proc scan::is_negative_edge {inst} {
    return [expr {[$inst findITerm CLK_N] ne "NULL"}]
}

# The net on a flop's clock pin, which tells the branches of the clock tree
# apart before the tree is built
proc scan::branch {inst} {
    return [[[clock_pin $inst] getNet] getName]
}

# Splits a domain's flops into equal chains, each a strip of the die from
# west to east. Within a chain the flops of one clock branch follow each
# other in serpentine order, so that few scan paths cross between branches,
# where hold needs the most repair. Falling-edge flops come first, so
# no lockup latch is needed.
proc scan::plan {flops count band avoid_last} {
    set by_x {}
    foreach inst $flops {
        lappend by_x [list $inst [lindex [$inst getLocation] 0]]
    }
    set by_x [lmap item [lsort -integer -index 1 $by_x] { lindex $item 0 }]
    set total [llength $by_x]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set members [lrange $by_x $start [expr {$start + $size - 1}]]
        incr start $size

        set branches [dict create]
        foreach inst $members {
            dict lappend branches [list [is_negative_edge $inst] [branch $inst]] $inst
        }
        set keyed {}
        dict for {key group} $branches {
            set sum 0
            foreach inst $group {
                incr sum [lindex [$inst getLocation] 1]
            }
            lappend keyed [list [expr {1 - [lindex $key 0]}] [expr {$sum / [llength $group]}] $group]
        }
        set chain {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set chain [concat $chain [serpentine [lindex $item 2] $band]]
        }

        # A synchronizer's first stage must not drive the scan output.
        set last [expr {[llength $chain] - 1}]
        for {set position $last} {$position >= 0} {incr position -1} {
            if {![string match $avoid_last [[lindex $chain $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "scan: chain $index holds only synchronizer first stages"
        }
        set chosen [lindex $chain $position]
        set chain [lreplace $chain $position $position]
        lappend chain $chosen
        lappend chains $chain
    }
    return $chains
}

proc scan::output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Removes a net that drives nothing, with every cell that then drives
# nothing, back to the cone's inputs
proc scan::remove_dead {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            foreach term [input_of $inst] {
                if {[$term getNet] ne "NULL"} {
                    lappend inputs [$term getNet]
                    $term disconnect
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead $input
    }
}

# Connects one chain from scan_in[index] to scan_out[index]. The tied
# output's old driver (a tie cell, and the buffer that synthesis put after
# it) is removed; the ports get their buffers afterwards with every other
# port.
proc scan::connect_chain {chain index} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm scan_in\[$index\]]
    set out_port [$block findBTerm scan_out\[$index\]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: no scan ports for chain $index"
    }

    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$index\]]
        $in_port connect $net
    }
    foreach inst $chain {
        [$inst findITerm $scan::data_pin] connect $net
        set net [output_net $inst]
    }

    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        remove_dead $old
    }
    $out_port connect $net
}

# Stitches every scan flop into chains and puts its scan enable on the
# enable port. domains is a list of clock port and chain count; scan ports
# are numbered in that order.
proc scan::stitch {domains band avoid_last enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            dict lappend members [domain $inst] $inst
            [$inst findITerm $scan::enable_pin] connect $enable
        }
    }
    foreach clock [dict keys $members] {
        if {![dict exists $domains $clock]} {
            error "scan: flops on $clock, which has no chains"
        }
    }

    set index 0
    set report {}
    foreach {clock count} $domains {
        if {![dict exists $members $clock]} {
            error "scan: no flops on $clock"
        }
        foreach chain [plan [dict get $members $clock] $count $band $avoid_last] {
            connect_chain $chain $index
            lappend report [list $index $clock [llength $chain]]
            incr index
        }
    }
    return $report
}

# Scan flops whose scan data comes from a net, directly or through buffers
# and inverters, and whether the net reaches a given port the same way
proc scan::fanout {net port} {
    set flops {}
    set reaches 0
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    set reaches 1
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq $scan::data_pin && [is_scan_flop $inst]} {
                    lappend flops $inst
                } elseif {![is_scan_flop $inst] && [llength [input_of $inst]] == 1} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend further [$term getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return [list $flops $reaches]
}

# The chains as built, traced from each scan input: a list of port index,
# domain, flop names and whether the last flop reaches the scan output
proc scan::trace {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
        set port scan_out\[$index\]
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        set flops {}
        set domains {}
        set ends_at_port 0
        while {$net ne "NULL"} {
            lassign [fanout $net $port] next reaches
            if {[llength $next] != 1} {
                set ends_at_port [expr {$reaches && [llength $next] == 0}]
                break
            }
            set inst [lindex $next 0]
            if {[$inst getName] in $flops} {
                break
            }
            lappend flops [$inst getName]
            set clock [domain $inst]
            if {$clock ni $domains} {
                lappend domains $clock
            }
            set net [[$inst findITerm Q] getNet]
        }
        lappend chains [list $index [join $domains ,] $flops $ends_at_port]
    }
    return $chains
}
