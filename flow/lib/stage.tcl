# Procedures common to the stages

namespace eval flow {
    variable warnings {}
}

# Kit views: technology, cells and the run-time macro copies; one timing
# corner for each of slow and fast
proc flow::read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::macros {
        read_lef [macro_lef $macro]
    }

    define_corners slow fast
    foreach role {slow fast} {
        set corner [dict get $::corners $role]
        read_liberty -corner $role [cell_lib $corner]
        foreach macro $::macros {
            read_liberty -corner $role [macro_lib $macro]
        }
    }
    set_thread_count $::threads
    suppress_message STA 1212
}

# Wire estimates for placement and global routing, per layer
proc flow::set_rc {} {
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $::via_rc {
        set_layer_rc -via $via -resistance $resistance
    }
    # Signal wires as routed: run r10's nets lay 28% on met1, 41% on met2,
    # 25% on met3 and 6% on met4. A met2-only estimate made them
    # 35% more resistive than that, so repair sized the long nets of the
    # decide stage for delay that routing did not have.
    set_wire_rc -signal -resistance 6.59e-4 -capacitance 1.67e-4

    # The routed trees of run r09 came out nearer to a met3 estimate of the
    # clock wires than to a met4 one.
    set_wire_rc -clock -layer met3
}

# Constraints of a mode, functional by default. A warning while they are
# read (an object that matches nothing, say) stops the stage. Once the tree
# is built, the SDC picks the register that its port delays count from out
# of the clock arrivals of the moment, so a stage reads the constraints
# again after the parasitics that it reports with.
proc flow::constrain {{mode func}} {
    variable warnings
    set warnings {}
    rename ::sta::sta_warn ::flow::sta_warn_quiet
    proc ::sta::sta_warn {id message} {
        lappend ::flow::warnings "STA-$id $message"
        ::flow::sta_warn_quiet $id $message
    }
    set failed [catch {uplevel #0 [list source constraints/$mode.sdc]} message]
    rename ::sta::sta_warn {}
    rename ::flow::sta_warn_quiet ::sta::sta_warn
    if {$failed} {
        error "constraints/$mode.sdc: $message"
    }
    if {[llength $warnings]} {
        error "constraints/$mode.sdc: [llength $warnings] warnings: [join $warnings {; }]"
    }

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Buffers one net for slew, capacitance and fanout, with the resizer's own
# wire length limit
proc flow::repair_net {name} {
    estimate_parasitics -placement
    rsz::repair_net_cmd [sta::find_net $name] [rsz::check_max_wire_length 0 false] 0 0
}

# Tree cells pass a clock on: buffers, inverters and clock gates
proc flow::is_tree_cell {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 || [$inst findITerm GCLK] ne "NULL"}]
}

# Every net of the clock trees, found from the clock ports
proc flow::clock_nets {} {
    set roots {}
    foreach port $::clock_ports {
        lappend roots [[[ord::get_db_block] findBTerm $port] getNet]
    }
    return [clock_nets_of $roots]
}

# Every net of the trees below the given root nets, through clock gates or
# only up to them
proc flow::clock_nets_of {roots {through_gates 1}} {
    set nets $roots
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
            if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_tree_cell $inst] && ($through_gates || !$gate)} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# A leaf net reaches a register or a macro directly
proc flow::is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || ![is_tree_cell $inst])} {
            return 1
        }
    }
    return 0
}

# Takes every macro's clock pins off their nets; returns pin and net pairs
proc flow::detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
                lappend detached $iterm [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    return $detached
}

# Joins each detached pin to the leaf net whose buffer is nearest, on the
# tree of the pin's own clock
proc flow::attach_to_nearest_leaf {detached} {
    foreach {iterm old} $detached {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best NULL
        set distance ""
        foreach net [clock_nets_of [list $old] 0] {
            set driver NULL
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {![is_leaf_net $net] || $driver eq "NULL"} {
                continue
            }
            lassign [$driver getLocation] driver_x driver_y
            set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance eq "" || $length < $distance} {
                set distance $length
                set best $net
            }
        }
        if {$best eq "NULL"} {
            error "flow: no leaf of [$old getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $best
    }
}

# Buffers each macro input whose driver lies more than reach (um) away.
# The buffer is asked for at the pin itself, so that legalizing takes it to
# the nearest row past the halo on the pin's own edge. Clock pins and tie
# cells are left alone. Returns the new buffers.
proc flow::buffer_macro_inputs {buffer_cell reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$reach * $dbu}]
    set buffers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK" || [string match clk* [$mterm getName]]} {
                continue
            }
            set driver NULL
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver $pin
                }
            }
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq [lindex $::tie_cell 0]} {
                continue
            }

            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set from [$driver getBBox]
            set distance [expr {abs(([$from xMin] + [$from xMax]) / 2 - $x) + abs(([$from yMin] + [$from yMax]) / 2 - $y)}]
            if {$distance <= $limit} {
                continue
            }

            insert_buffer -buffer_cell $buffer_cell \
                -load_pins [sta::find_pin [$inst getName]/[$mterm getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_input -net_name macro_input_net
            foreach pin [[$iterm getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend buffers [$pin getInst]
                }
            }
        }
    }
    return $buffers
}

# Fill and decap cells out of a placed block. Decap cells are not spacers,
# so remove_fillers alone leaves them in every gap that a new cell needs.
proc flow::remove_fill {} {
    remove_fillers
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::decap_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "fill: $removed decap cells removed"
}

proc flow::open_stage {name} {
    read_kit
    read_db $::build_dir/$name.odb
    set_rc
    constrain
}

# Timing summary at both corners, into the stage's report
proc flow::report_timing_summary {stage} {
    set file $::report_dir/$stage.timing.txt
    set handle [open $::report_dir/$stage.summary.txt w]
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    foreach role {slow fast} {
        set scene [sta::find_scene $role]
        set line [format "%s %s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" $stage $role \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $line
        puts $handle $line
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    close $handle
}

proc flow::save {stage} {
    file mkdir $::report_dir
    write_db $::build_dir/$stage.odb
}
