# Cells and wires in a window, for stretch_picture.py
#   WINDOW_DB    routed database
#   WINDOW       x0 y0 x1 y1 (um)
#   WINDOW_NETS  nets drawn in full colour; others are drawn pale
#   WINDOW_OUT   output file
read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set window [lmap value $::env(WINDOW) {expr {round($value * $dbu)}}]
set marked $::env(WINDOW_NETS)

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {box} {
    return [join [lmap value $box {format %.3f [expr {$value / $::dbu}]}] " "]
}

set handle [open $::env(WINDOW_OUT) w]
puts $handle "window [um $window]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlaps $corners $window] && ![string match *fill* [[$inst getMaster] getName]] && ![string match *decap* [[$inst getMaster] getName]]} {
        puts $handle "cell [um $corners]"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set group [expr {[$net getName] in $marked ? "trunk" : "other"}]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia] || ![overlaps $corners $window]} {
                continue
            }
            puts $handle "$group [[$shape cget -layer] getName] [um $corners]"
        }
    }
}
close $handle
