# Placement clusters held together during global placement

namespace eval cluster {}

proc cluster::is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Registers whose names match any of the patterns
proc cluster::registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![is_register $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The registers with every gate in the cones of their D inputs, back to
# other registers, macros and ports. Tie cells are left out.
proc cluster::cone {registers} {
    set members {}
    set nets {}
    foreach inst $registers {
        dict set members $inst 1
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [is_register $inst]} {
                continue
            }
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs [$input getNet]
                }
            }
            if {![llength $inputs]} {
                continue
            }
            dict set members $inst 1
            lappend nets {*}$inputs
        }
    }
    return [dict keys $members]
}

# A square region centred on x y (um) that holds the instances, each widened
# by the placer's padding (sites), at the given density
proc cluster::fence {name insts x y density padding} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] + 2 * $padding * [$site getWidth]}]
        set area [expr {$area + $width * double([$master getHeight])}]
    }
    set half [expr {sqrt($area / $density) / 2.0}]
    set core [$block getCoreArea]
    set x0 [expr {max(round($x * $dbu - $half), [$core xMin])}]
    set y0 [expr {max(round($y * $dbu - $half), [$core yMin])}]
    set x1 [expr {min(round($x * $dbu + $half), [$core xMax])}]
    set y1 [expr {min(round($y * $dbu + $half), [$core yMax])}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "cluster %s: %d instances in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $insts] \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $x $y]
    return $group
}

# Takes the region away again and leaves its instances where they are
proc cluster::release {group} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
