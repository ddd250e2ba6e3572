# Procedures of the hand-off stage

namespace eval handoff {
    variable tolerance 0.001
}

proc handoff::read_lines {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

proc handoff::write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
}

# Port delays of a written SDC, as {line direction side delay pin port clock},
# where pin is the reference pin or empty
proc handoff::port_delays {lines} {
    set found {}
    set index 0
    foreach line $lines {
        if {[regexp {^set_(input|output)_delay } $line]} {
            set pin ""
            if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay (?:-reference_pin \[get_pins \{([^\}]+)\}\] )?\[get_ports \{([^\}]+)\}\]$} \
                    $line -> direction delay clock side pin port]} {
                error "handoff: port delay in a form not handled: $line"
            }
            lappend found [list $index $direction $side $delay $pin $port $clock]
        }
        incr index
    }
    return $found
}

# Derates of a written SDC, as {cell|net|lib_cell:NAME {early value late value}}
proc handoff::derates {lines} {
    set found {}
    foreach line $lines {
        if {![string match "set_timing_derate *" $line]} {
            continue
        }
        if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(?: \[get_lib_cells \{([^\}]+)\}\])?$} $line -> options value lib_cell]} {
            error "handoff: derate in a form not handled: $line"
        }
        set side ""
        set types {cell net}
        foreach option $options {
            switch -- $option {
                -early - -late { set side [string range $option 1 end] }
                -cell_delay { set types cell }
                -net_delay { set types net }
                default { error "handoff: derate option $option not handled: $line" }
            }
        }
        if {$lib_cell ne ""} {
            set types [list lib_cell:[lindex [split $lib_cell /] end]]
        }
        foreach type $types {
            dict set found $type $side $value
        }
    }
    return $found
}

proc handoff::derate {derates type side} {
    if {[dict exists $derates $type $side]} {
        return [dict get $derates $type $side]
    }
    return 1.0
}

# The clock arrival at a pin in this session, late for -max and early for -min
proc handoff::pin_arrival {name side} {
    set pins [get_pins $name]
    if {[llength $pins] != 1} {
        error "handoff: reference pin $name matches [llength $pins] pins"
    }
    return [get_property $pins arrival_${side}_rise]
}

# The constraints as a file of their own: a port delay that counts from a
# register's clock pin gets that pin's arrival at this corner added (inputs)
# or taken off (outputs), so it counts from the clock port instead. The
# header names each clock's register and its arrivals, which the read-back
# holds to the register that the SDC's rule picks with this corner's SPEF.
proc handoff::standalone_sdc {source target header} {
    set lines [read_lines $source]
    set resolved 0
    set references {}
    foreach delay [port_delays $lines] {
        lassign $delay index direction side value pin port clock
        if {$pin eq ""} {
            continue
        }
        dict set references $clock $pin 1
        set arrival [pin_arrival $pin $side]
        set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        set line [lindex $lines $index]
        regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
        regsub {^(set_[a-z]+_delay) [-0-9.]+ } $line [format {\1 %.4f } $number] line
        lset lines $index $line
        incr resolved
    }
    foreach line $lines {
        if {[string first -reference_pin $line] >= 0} {
            error "handoff: $target would keep a reference pin: $line"
        }
    }
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            error "handoff: $clock port delays count from [dict size $pins] registers"
        }
        set pin [lindex [dict keys $pins] 0]
        lappend header [format "# %s port delays count from %s, whose clock arrives at %.4f ns early and %.4f ns late" \
            $clock $pin [pin_arrival $pin min] [pin_arrival $pin max]]
    }
    set lines [linsert $lines [lsearch -glob $lines "current_design *"] {*}$header]
    write_lines $target $lines
    return $resolved
}

# Worst slacks at every signal port, one line a port
proc handoff::write_port_slacks {path} {
    set lines {}
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in [list $::power_net $::ground_net]} {
            continue
        }
        set line $port
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property [get_ports $port] $property]
            if {[string is double -strict $slack] && abs($slack) < 1e30} {
                append line " " [format %.4f $slack]
            } else {
                append line " INF"
            }
        }
        lappend lines $line
    }
    write_lines $path $lines
    return [llength $lines]
}

# Timing of the block as write_timing_model measures it, in this session's
# delays (derated or not). Inputs get arrival 0 at the port, as in the
# model, so each path loses its input delay here. Returns a dict keyed by
# {input PORT EDGE max|min CLOCK}, {output PORT EDGE CLOCK} and
# {tree CLOCK EDGE min|max}.
proc handoff::model_timing {input_delays} {
    set timing {}

    foreach port [lmap port [all_inputs] {get_full_name $port}] {
        if {$port in $::clock_ports} {
            continue
        }
        foreach side {max min} {
            set offset 0.0
            if {[dict exists $input_delays $port $side]} {
                lassign [dict get $input_delays $port $side] value pin
                set offset [expr {$value + ($pin eq "" ? 0.0 : [pin_arrival $pin $side])}]
            }
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                                      -group_path_count 100000 -endpoint_path_count 1] {
                    set clock [$path_end target_clk]
                    if {$clock eq "NULL"} {
                        continue
                    }
                    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $offset}]
                    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
                    set check [sta::time_sta_ui [$path_end margin]]
                    set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
                    set key [list input $port $edge $side [get_name $clock]]
                    if {![dict exists $timing $key] || $margin > [dict get $timing $key]} {
                        dict set timing $key $margin
                    }
                }
            }
        }
    }

    foreach port [lmap port [all_outputs] {get_full_name $port}] {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                set clock [get_property $path_end startpoint_clock]
                if {$clock eq ""} {
                    continue
                }
                set key [list output $port $edge [get_name $clock]]
                set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                if {![dict exists $timing $key] || $arrival > [dict get $timing $key]} {
                    dict set timing $key $arrival
                }
            }
        }
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach edge {rise fall} {
            set time [sta::time_sta_ui [$clock time $edge]]
            foreach pin [all_registers -clock $name -clock_pins] {
                foreach side {min max} {
                    set arrival [expr {[get_property $pin arrival_${side}_$edge] - $time}]
                    set key [list tree $name $edge $side]
                    if {![dict exists $timing $key] || ($side eq "max") == ($arrival > [dict get $timing $key])} {
                        dict set timing $key $arrival
                    }
                }
            }
        }
    }
    return $timing
}

# The block's supply ports come out of write_timing_model as plain input
# pins. They become pg_pins at the library's own voltage, so that a netlist
# without supply ports links to the model.
proc handoff::supply_pins {lines} {
    set voltage ""
    set kept {}
    set skip 0
    foreach line $lines {
        regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
        if {$skip} {
            if {[regexp {^\s*\}} $line]} {
                set skip 0
            }
            continue
        }
        if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && $name in [list $::power_net $::ground_net]} {
            set type [expr {$name eq $::power_net ? "primary_power" : "primary_ground"}]
            lappend kept "${indent}pg_pin(\"$name\") \{" "$indent  voltage_name : \"$name\";" "$indent  pg_type : $type;" "$indent\}"
            set skip 1
            continue
        }
        lappend kept $line
        if {[regexp {^(\s*)voltage_unit\s*:} $line -> indent]} {
            lappend kept "${indent}voltage_map($::power_net, VOLTAGE);" "${indent}voltage_map($::ground_net, 0.0);"
        }
    }
    if {$voltage eq ""} {
        error "handoff: the model gives no nom_voltage"
    }
    return [lmap line $kept {string map [list VOLTAGE $voltage] $line}]
}

# Linear interpolation in a table of one load axis
proc handoff::interpolate {axis values load} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {incr index} {}
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc handoff::numbers {text} {
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

# A model from write_timing_model with the derated timing put in. Every
# value is first checked against the plain timing, so a path measured
# differently from the model's stops here. A clock-to-output table moves
# by the derated arrival at the port's own load and scales about it by
# the late cell derate.
proc handoff::derate_model {source target plain derated cell_late comment} {
    variable tolerance
    set clock_of_port {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            dict set clock_of_port [get_full_name $pin] [get_name $clock]
        }
    }

    set lines [supply_pins [read_lines $source]]
    set used {}
    set pin ""
    set load ""
    set related ""
    set type ""
    set table ""
    set axis {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*comment\s*:} $line]} {
            lset lines $index "  comment : \"$comment\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set load ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> load]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
            set axis {}
        } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
            set table ""
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
            set axis [numbers $text]
        } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head text tail]} {
            set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
            set values [numbers $text]
            switch -- $type {
                setup_rising - hold_rising {
                    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                    set key [list input $pin $edge $side [dict get $clock_of_port $related]]
                    set at_load [lindex $values 0]
                    set new [list [dict get $derated $key]]
                }
                rising_edge {
                    set key [list output $pin $edge [dict get $clock_of_port $related]]
                    if {$load eq "" || [llength $axis] < 2} {
                        error "handoff: no load axis or capacitance for $pin"
                    }
                    set at_load [interpolate $axis $values $load]
                    set new {}
                    foreach value $values {
                        lappend new [expr {[dict get $derated $key] + $cell_late * ($value - [dict get $plain $key])}]
                    }
                }
                min_clock_tree_path - max_clock_tree_path {
                    set key [list tree [dict get $clock_of_port $pin] $edge [string range $type 0 2]]
                    set at_load [lindex $values 0]
                    set new [list [dict get $derated $key]]
                }
                default {
                    error "handoff: timing type $type of $pin not handled"
                }
            }
            if {![dict exists $plain $key]} {
                error "handoff: the model's $type $table of $pin has no measured path"
            }
            if {abs($at_load - [dict get $plain $key]) > $tolerance} {
                error [format "handoff: the model's %s %s of %s is %.5f, measured %.5f" $type $table $pin $at_load [dict get $plain $key]]
            }
            set formatted {}
            foreach value $new {
                lappend formatted [format %.5f $value]
            }
            lset lines $index "$head[join $formatted ,]$tail"
            dict set used $key 1
            set table ""
        }
    }

    set unused {}
    foreach key [dict keys $plain] {
        if {![dict exists $used $key]} {
            lappend unused $key
        }
    }
    if {[llength $unused]} {
        error "handoff: [llength $unused] measured arcs are missing from the model, first [lindex $unused 0]"
    }
    write_lines $target $lines
    return [dict size $used]
}
