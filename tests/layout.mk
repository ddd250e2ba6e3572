# Layout checks on the final database

FLOW_DIR ?= build/flow/lock_manager
OPENROAD ?= openroad
LAYOUT_DIR := build/tests/layout
LAYOUT_BAD := $(LAYOUT_DIR)/bad
LAYOUT_THREADS := 3
LAYOUT_RUN = $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
export FLOW_DIR LAYOUT_DIR

.PHONY: layout-checks clock-nets clock-skew derate-check
.PHONY: layout-selftest clock-nets-selftest clock-nets-pin-selftest clock-skew-selftest derate-selftest

layout-checks: clock-nets clock-skew derate-check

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

derate-check:
	@failed=0; \
	for corner in slow fast; do \
		DERATE_CORNER=$$corner $(LAYOUT_RUN) tests/derate.tcl || failed=1; \
	done; \
	exit $$failed

# Self-tests on bad inputs

layout-selftest: clock-nets-selftest clock-nets-pin-selftest clock-skew-selftest derate-selftest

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
