# Layout checks on the final database

FLOW_DIR ?= build/flow/lock_manager
OPENROAD ?= openroad
LAYOUT_DIR := build/tests/layout
LAYOUT_BAD := $(LAYOUT_DIR)/bad
LAYOUT_THREADS := 3
LAYOUT_RUN = $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
export FLOW_DIR LAYOUT_DIR

.PHONY: layout-checks clock-nets clock-skew clock-slew derate-check
.PHONY: layout-selftest clock-nets-selftest clock-nets-pin-selftest clock-nets-clearance-selftest clock-skew-selftest clock-slew-selftest derate-selftest

layout-checks: clock-nets clock-skew clock-slew derate-check

clock-nets:
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_RUN) tests/clock_nets.tcl

# One session per corner
clock-skew:
	@mkdir -p $(LAYOUT_DIR)
	@failed=0; \
	for corner in slow fast typical; do \
		SKEW_CORNER=$$corner $(LAYOUT_RUN) tests/clock_skew.tcl || failed=1; \
	done; \
	exit $$failed

# One session per mode and corner
clock-slew:
	@mkdir -p $(LAYOUT_DIR)
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast typical; do \
			SLEW_MODE=$$mode SLEW_CORNER=$$corner $(LAYOUT_RUN) tests/clock_slew.tcl || failed=1; \
		done; \
	done; \
	exit $$failed

derate-check:
	@failed=0; \
	for corner in slow fast; do \
		DERATE_CORNER=$$corner $(LAYOUT_RUN) tests/derate.tcl || failed=1; \
	done; \
	exit $$failed

# Self-tests on bad inputs

layout-selftest: clock-nets-selftest clock-nets-pin-selftest clock-nets-clearance-selftest clock-skew-selftest clock-slew-selftest derate-selftest

# The folder must exist before a recipe runs, because make writes a recipe's
# $(file) output when it expands the recipe, ahead of the first line.
$(LAYOUT_BAD):
	mkdir -p $@

# Trunk net without its rule
define layout_strip_rule
read_db $(FLOW_DIR)/final.odb
set block [ord::get_db_block]
foreach iterm [[[$$block findBTerm lk_clk] getNet] getITerms] {
    foreach output [[$$iterm getInst] getITerms] {
        if {[$$output isOutputSignal]} {
            set net [$$output getNet]
        }
    }
}
$$net setNonDefaultRule NULL
set handle [open $(LAYOUT_BAD)/no_rule.net w]
puts $$handle [$$net getName]
close $$handle
write_db $(LAYOUT_BAD)/no_rule.odb
endef

clock-nets-selftest: | $(LAYOUT_BAD)
	$(file > $(LAYOUT_BAD)/strip_rule.tcl,$(layout_strip_rule))
	$(LAYOUT_RUN) $(LAYOUT_BAD)/strip_rule.tcl
	@if CLOCK_NETS_DB=$(LAYOUT_BAD)/no_rule.odb CLOCK_NETS_REPORT=$(LAYOUT_BAD)/clock_nets.txt \
		$(LAYOUT_RUN) tests/clock_nets.tcl > $(LAYOUT_BAD)/clock_nets.log 2>&1; then \
		echo "clock-nets-selftest: FAIL the check passed on a trunk net without its rule"; exit 1; \
	fi
	@if grep -qF "$$(cat $(LAYOUT_BAD)/no_rule.net): no non-default rule" $(LAYOUT_BAD)/clock_nets.txt; then \
		echo "clock-nets-selftest: PASS the check failed and lists $$(cat $(LAYOUT_BAD)/no_rule.net) without its rule"; \
	else \
		tail -5 $(LAYOUT_BAD)/clock_nets.log; \
		echo "clock-nets-selftest: FAIL the check did not list $$(cat $(LAYOUT_BAD)/no_rule.net)"; exit 1; \
	fi

# Root load moved 40 um east
define layout_move_pin
read_db $(FLOW_DIR)/final.odb
set block [ord::get_db_block]
foreach iterm [[[$$block findBTerm lk_clk] getNet] getITerms] {
    foreach output [[$$iterm getInst] getITerms] {
        if {[$$output isOutputSignal]} {
            set net [$$output getNet]
        }
    }
}
foreach iterm [$$net getITerms] {
    if {[$$iterm isInputSignal]} {
        set cell [$$iterm getInst]
    }
}
lassign [$$cell getLocation] x y
$$cell setPlacementStatus PLACED
$$cell setLocation [expr {$$x + 40 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $$y
set handle [open $(LAYOUT_BAD)/moved.net w]
puts $$handle [$$net getName]
close $$handle
write_db $(LAYOUT_BAD)/moved.odb
endef

clock-nets-pin-selftest: | $(LAYOUT_BAD)
	$(file > $(LAYOUT_BAD)/move_pin.tcl,$(layout_move_pin))
	$(LAYOUT_RUN) $(LAYOUT_BAD)/move_pin.tcl
	@if CLOCK_NETS_DB=$(LAYOUT_BAD)/moved.odb CLOCK_NETS_REPORT=$(LAYOUT_BAD)/clock_nets_moved.txt \
		$(LAYOUT_RUN) tests/clock_nets.tcl > $(LAYOUT_BAD)/clock_nets_moved.log 2>&1; then \
		echo "clock-nets-pin-selftest: FAIL the check passed with a via stack left away from its pin"; exit 1; \
	fi
	@if grep -qF "$$(cat $(LAYOUT_BAD)/moved.net): " $(LAYOUT_BAD)/clock_nets_moved.txt && \
		grep -F "$$(cat $(LAYOUT_BAD)/moved.net): " $(LAYOUT_BAD)/clock_nets_moved.txt | grep -q "away from any pin"; then \
		echo "clock-nets-pin-selftest: PASS the check failed and lists $$(cat $(LAYOUT_BAD)/moved.net) away from any pin"; \
	else \
		tail -5 $(LAYOUT_BAD)/clock_nets_moved.log; \
		echo "clock-nets-pin-selftest: FAIL the check did not list $$(cat $(LAYOUT_BAD)/moved.net) away from any pin"; exit 1; \
	fi

# Wire of a new net 0.45 um beside an lk_clk trunk
# The wire runs along the middle half of a long trunk segment, away from the
# via enclosures at its ends. A segment is passed over when any metal of its
# trunk on that layer comes nearer to the wire than 0.45 um.
define layout_plant_wire
source flow/lock_manager/setup.tcl
source flow/lib/stage.tcl
source flow/lib/trunks.tcl
read_db $(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gap [expr {round(0.45 * [$$tech getDbUnitsPerMicron])}]
set least_length [expr {round(10.0 * [$$tech getDbUnitsPerMicron])}]

proc layer_boxes {net layer} {
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $$paths begin [$$net getWire]
    while {[$$paths getNextPath $$path]} {
        while {[$$paths getNextShape $$shape]} {
            set box [$$shape cget -shape]
            if {![$$box isVia]} {
                if {[$$shape cget -layer] eq $$layer} {
                    lappend boxes [list [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax]]
                }
                continue
            }
            set via [$$box getTechVia]
            if {$$via eq "NULL"} {
                set via [$$box getVia]
            }
            set dx [expr {[$$box xMin] - [[$$via getBBox] xMin]}]
            set dy [expr {[$$box yMin] - [[$$via getBBox] yMin]}]
            foreach via_box [$$via getBoxes] {
                if {[$$via_box getTechLayer] eq $$layer} {
                    lappend boxes [list [expr {[$$via_box xMin] + $$dx}] [expr {[$$via_box yMin] + $$dy}] \
                        [expr {[$$via_box xMax] + $$dx}] [expr {[$$via_box yMax] + $$dy}]]
                }
            }
        }
    }
    return $$boxes
}

proc clearance {a boxes} {
    lassign $$a ax0 ay0 ax1 ay1
    set least ""
    foreach b $$boxes {
        lassign $$b bx0 by0 bx1 by1
        set gx [expr {max(0, $$bx0 - $$ax1, $$ax0 - $$bx1)}]
        set gy [expr {max(0, $$by0 - $$ay1, $$ay0 - $$by1)}]
        set distance [expr {$$gx > 0 && $$gy > 0 ? sqrt($$gx * $$gx + $$gy * $$gy) : max($$gx, $$gy)}]
        if {$$least eq "" || $$distance < $$least} {
            set least $$distance
        }
    }
    return $$least
}

# Straight trunk segments, met4 ahead of met3, longest first
set tree [flow::clock_nets_of [list [[$$block findBTerm lk_clk] getNet]]]
set segments {}
foreach net [trunk::nets] {
    if {$$net ni $$tree} {
        continue
    }
    foreach rank {0 1} layer_name {met4 met3} {
        set layer [$$tech findLayer $$layer_name]
        foreach box [layer_boxes $$net $$layer] {
            lassign $$box x0 y0 x1 y1
            set length [expr {max($$x1 - $$x0, $$y1 - $$y0)}]
            if {$$length >= $$least_length} {
                lappend segments [list $$rank [expr {-$$length}] $$net $$layer $$box]
            }
        }
    }
}
set segments [lsort -integer -index 0 [lsort -integer -index 1 $$segments]]

set planted [odb::dbNet_create $$block clearance_probe]
foreach segment $$segments {
    lassign $$segment rank length net layer box
    lassign $$box x0 y0 x1 y1
    set half [expr {[$$layer getWidth] / 2}]
    if {$$y1 - $$y0 > $$x1 - $$x0} {
        set quarter [expr {($$y1 - $$y0) / 4}]
        set ends [list [expr {$$x1 + $$gap + $$half}] [expr {$$y0 + $$quarter}] [expr {$$x1 + $$gap + $$half}] [expr {$$y1 - $$quarter}]]
    } else {
        set quarter [expr {($$x1 - $$x0) / 4}]
        set ends [list [expr {$$x0 + $$quarter}] [expr {$$y1 + $$gap + $$half}] [expr {$$x1 - $$quarter}] [expr {$$y1 + $$gap + $$half}]]
    }
    if {[$$planted getWire] ne "NULL"} {
        odb::dbWire_destroy [$$planted getWire]
    }
    set encoder [odb::dbWireEncoder]
    $$encoder begin [odb::dbWire_create $$planted]
    $$encoder newPath $$layer ROUTED
    $$encoder addPoint {*}[lrange $$ends 0 1]
    $$encoder addPoint {*}[lrange $$ends 2 3]
    $$encoder end
    set planted_box [lindex [layer_boxes $$planted $$layer] 0]
    if {[clearance $$planted_box [layer_boxes $$net $$layer]] == $$gap} {
        break
    }
    unset planted_box
}
if {![info exists planted_box]} {
    error "no lk_clk trunk segment takes a wire 0.45 um beside it"
}
set handle [open $(LAYOUT_BAD)/planted.line w]
puts $$handle [format "%s: %s clearance %.2f um to %s at" [$$net getName] [$$layer getName] \
    [expr {double($$gap) / [$$tech getDbUnitsPerMicron]}] [$$planted getName]]
close $$handle
write_db $(LAYOUT_BAD)/planted.odb
endef

clock-nets-clearance-selftest: | $(LAYOUT_BAD)
	$(file > $(LAYOUT_BAD)/plant_wire.tcl,$(layout_plant_wire))
	$(LAYOUT_RUN) $(LAYOUT_BAD)/plant_wire.tcl
	@if CLOCK_NETS_DB=$(LAYOUT_BAD)/planted.odb CLOCK_NETS_REPORT=$(LAYOUT_BAD)/clock_nets_planted.txt \
		$(LAYOUT_RUN) tests/clock_nets.tcl > $(LAYOUT_BAD)/clock_nets_planted.log 2>&1; then \
		echo "clock-nets-clearance-selftest: FAIL the check passed with a wire 0.45 um from a trunk"; exit 1; \
	fi
	@if grep -qF "$$(cat $(LAYOUT_BAD)/planted.line)" $(LAYOUT_BAD)/clock_nets_planted.txt; then \
		echo "clock-nets-clearance-selftest: PASS the check failed and lists \"$$(cat $(LAYOUT_BAD)/planted.line)\""; \
	else \
		tail -5 $(LAYOUT_BAD)/clock_nets_planted.log; \
		echo "clock-nets-clearance-selftest: FAIL the check did not list \"$$(cat $(LAYOUT_BAD)/planted.line)\""; exit 1; \
	fi

# One hclk register unclocked
define layout_unclock
source flow/lib/stage.tcl
read_db $(FLOW_DIR)/final.odb
set block [ord::get_db_block]
foreach net [flow::clock_nets_of [list [[$$block findBTerm hclk] getNet]]] {
    foreach iterm [$$net getITerms] {
        if {[[$$iterm getMTerm] getSigType] eq "CLOCK" && [[$$iterm getInst] findITerm GCLK] eq "NULL"} {
            set sink $$iterm
        }
    }
}
set handle [open $(LAYOUT_BAD)/unclocked.pin w]
puts $$handle "[[$$sink getInst] getName]/[[$$sink getMTerm] getName]"
close $$handle
$$sink disconnect
write_db $(LAYOUT_BAD)/unclocked.odb
endef

# Busiest lk_clk leaf as a delay cell
define layout_delay_cell
source flow/lib/stage.tcl
read_db $(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set most 0
foreach net [flow::clock_nets_of [list [[$$block findBTerm lk_clk] getNet]]] {
    set sinks {}
    set driver NULL
    foreach iterm [$$net getITerms] {
        if {[$$iterm isOutputSignal]} {
            set driver [$$iterm getInst]
        } elseif {[[$$iterm getMTerm] getSigType] eq "CLOCK" && [[$$iterm getInst] findITerm GCLK] eq "NULL"} {
            lappend sinks "[[$$iterm getInst] getName]/[[$$iterm getMTerm] getName]"
        }
    }
    if {$$driver ne "NULL" && [$$driver findITerm X] ne "NULL" && [llength $$sinks] > $$most} {
        set most [llength $$sinks]
        set delayed $$driver
        set delayed_sinks $$sinks
    }
}
$$delayed swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set handle [open $(LAYOUT_BAD)/delayed_sinks.txt w]
puts $$handle [join $$delayed_sinks \n]
close $$handle
write_db $(LAYOUT_BAD)/delay_cell.odb
endef

# Bad copies at the fast corner
# The fast corner passes on the final database, and a failure there comes
# from the fault put in.
clock-skew-selftest: | $(LAYOUT_BAD)
	$(file > $(LAYOUT_BAD)/unclock.tcl,$(layout_unclock))
	$(file > $(LAYOUT_BAD)/delay_cell.tcl,$(layout_delay_cell))
	$(LAYOUT_RUN) $(LAYOUT_BAD)/unclock.tcl
	$(LAYOUT_RUN) $(LAYOUT_BAD)/delay_cell.tcl
	@if SKEW_CORNER=fast SKEW_DB=$(LAYOUT_BAD)/unclocked.odb SKEW_REPORT=$(LAYOUT_BAD)/clock_skew.unclocked.txt \
		$(LAYOUT_RUN) tests/clock_skew.tcl > $(LAYOUT_BAD)/clock_skew.unclocked.log 2>&1; then \
		echo "clock-skew-selftest: FAIL the check passed with an unclocked register"; exit 1; \
	fi
	@if grep -F "sink count" $(LAYOUT_BAD)/clock_skew.unclocked.log | grep -qF "$$(cat $(LAYOUT_BAD)/unclocked.pin)"; then \
		echo "clock-skew-selftest: the sink count names $$(cat $(LAYOUT_BAD)/unclocked.pin)"; \
	else \
		tail -5 $(LAYOUT_BAD)/clock_skew.unclocked.log; \
		echo "clock-skew-selftest: FAIL the sink count did not name $$(cat $(LAYOUT_BAD)/unclocked.pin)"; exit 1; \
	fi
	@if SKEW_CORNER=fast SKEW_DB=$(LAYOUT_BAD)/delay_cell.odb SKEW_REPORT=$(LAYOUT_BAD)/clock_skew.delay_cell.txt \
		$(LAYOUT_RUN) tests/clock_skew.tcl > $(LAYOUT_BAD)/clock_skew.delay_cell.log 2>&1; then \
		echo "clock-skew-selftest: FAIL the check passed with a delay cell in the tree"; exit 1; \
	fi
	@if sed -n '/^lk_clk:/,/earliest/p' $(LAYOUT_BAD)/clock_skew.delay_cell.log | grep -qF -f $(LAYOUT_BAD)/delayed_sinks.txt && \
		grep -q "lk_clk skew" $(LAYOUT_BAD)/clock_skew.delay_cell.log; then \
		echo "clock-skew-selftest: PASS the skew check failed with the delayed registers latest"; \
	else \
		tail -5 $(LAYOUT_BAD)/clock_skew.delay_cell.log; \
		echo "clock-skew-selftest: FAIL the delayed registers are not reported"; exit 1; \
	fi

# Busiest lk_clk leaf buffer swapped for the smallest clock buffer
define layout_weak_leaf
source flow/lib/stage.tcl
read_db $(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set most 0
foreach net [flow::clock_nets_of [list [[$$block findBTerm lk_clk] getNet]]] {
    set sinks [lmap iterm [$$net getITerms] { expr {[$$iterm isInputSignal] && [[$$iterm getMTerm] getSigType] eq "CLOCK" ? $$iterm : [continue]} }]
    if {[llength $$sinks] > $$most} {
        set most [llength $$sinks]
        set leaf_sinks [lmap iterm $$sinks { string cat [[$$iterm getInst] getName] / [[$$iterm getMTerm] getName] }]
        set leaf [lindex [lmap iterm [$$net getITerms] { expr {[$$iterm isOutputSignal] ? [$$iterm getInst] : [continue]} }] 0]
    }
}
$$leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set handle [open $(LAYOUT_BAD)/weak_sinks.txt w]
puts $$handle [join $$leaf_sinks \n]
close $$handle
write_db $(LAYOUT_BAD)/weak_leaf.odb
endef

# The slow corner, where the weak leaf's edge is slowest
clock-slew-selftest: | $(LAYOUT_BAD)
	$(file > $(LAYOUT_BAD)/weak_leaf.tcl,$(layout_weak_leaf))
	$(LAYOUT_RUN) $(LAYOUT_BAD)/weak_leaf.tcl
	@if SLEW_CORNER=slow SLEW_DB=$(LAYOUT_BAD)/weak_leaf.odb SLEW_REPORT=$(LAYOUT_BAD)/clock_slew.weak_leaf.txt \
		$(LAYOUT_RUN) tests/clock_slew.tcl > $(LAYOUT_BAD)/clock_slew.weak_leaf.log 2>&1; then \
		echo "clock-slew-selftest: FAIL the check passed with a weak leaf buffer"; exit 1; \
	fi
	@if grep "FAIL .* clock pins over" $(LAYOUT_BAD)/clock_slew.weak_leaf.log | grep -qF -f $(LAYOUT_BAD)/weak_sinks.txt; then \
		echo "clock-slew-selftest: PASS the check failed and names the weak leaf's registers"; \
	else \
		tail -5 $(LAYOUT_BAD)/clock_slew.weak_leaf.log; \
		echo "clock-slew-selftest: FAIL the weak leaf's registers are not named"; exit 1; \
	fi

# SDC copy without aging
derate-selftest: | $(LAYOUT_BAD)
	sed 's#constraints/interfaces.sdc#$(LAYOUT_BAD)/interfaces.sdc#' constraints/func.sdc > $(LAYOUT_BAD)/func.sdc
	sed 's/^grade::timing$$/set grade::aging 0.0\ngrade::timing/' constraints/interfaces.sdc > $(LAYOUT_BAD)/interfaces.sdc
	@grep -q '$(LAYOUT_BAD)/interfaces.sdc' $(LAYOUT_BAD)/func.sdc && grep -q '^set grade::aging 0.0' $(LAYOUT_BAD)/interfaces.sdc || \
		{ echo "derate-selftest: FAIL the bad SDC copy could not be made"; exit 1; }
	@if DERATE_CORNER=slow DERATE_SDC=$(LAYOUT_BAD)/func.sdc $(LAYOUT_RUN) tests/derate.tcl > $(LAYOUT_BAD)/derate.log 2>&1; then \
		echo "derate-selftest: FAIL the check passed without aging"; exit 1; \
	fi
	@if grep -q "late derate 1.0500, not 1.1340" $(LAYOUT_BAD)/derate.log; then \
		echo "derate-selftest: PASS the check failed, finding 1.05 where 1.134 is due"; \
	else \
		tail -5 $(LAYOUT_BAD)/derate.log; \
		echo "derate-selftest: FAIL the check did not find the missing aging"; exit 1; \
	fi
