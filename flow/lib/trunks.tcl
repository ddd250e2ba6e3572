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
