# Flow stages of the lock manager

# A stage reruns only when the content of its inputs changes. Its stamp holds
# the hashes of its scripts, its sources and the stamp of the stage before,
# and is rewritten only when that content differs, so make's comparison of
# times follows the content.

FLOW_DIR ?= build/flow/lock_manager
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_THREADS := 8
FLOW_PLACED_ODB := $(FLOW_DIR)/3_global.odb
export FLOW_DIR FLOW_THREADS

YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh
OPENROAD_RUN = $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit

FLOW_RTL := $(shell sed -n '/"files"/,/]/{p;/]/q}' design.json | grep -o '"[^"]*\.s\?v"' | tr -d '"')
FLOW_COMMON := flow/lock_manager/setup.tcl flow/lib/stage.tcl flow/lib/checks.tcl
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc flow/grade.tcl

# Writes $(1) with the hashes of the files $(2), keeping the old file when
# nothing changed
define flow_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs one stage, with its log kept and its last lines shown on failure
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
		echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: FORCE place flow-synth flow-views flow-floorplan flow-global flow-place flow-cts flow-route flow-finish flow-handoff flow-eco
.PHONY: handoff ci-place check-floorplan test-grade flow-clean

# Tool versions count as inputs too
$(FLOW_STAMPS)/tools: FORCE
	@mkdir -p $(@D)
	@{ $(YOSYS) -V; $(OPENROAD) -version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(FLOW_STAMPS)/synth: FORCE $(FLOW_STAMPS)/tools
	$(call flow_stamp,$@,$(FLOW_STAMPS)/tools design.json $(FLOW_RTL) flow/lock_manager/setup.tcl flow/lock_manager/synth.tcl)

$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/synth
	$(call flow_run,synth,$(YOSYS) -c flow/lock_manager/synth.tcl)

flow-synth: $(FLOW_DIR)/1_synth.v

# Run-time macro views
$(FLOW_STAMPS)/views: FORCE
	$(call flow_stamp,$@,flow/lock_manager/setup.tcl flow/lock_manager/views.tcl flow/grade.tcl flow/lib/kit.tcl)

$(FLOW_DIR)/kit/done: $(FLOW_STAMPS)/views
	$(call flow_run,views,$(TCLSH) flow/lock_manager/views.tcl)
	@touch $@

flow-views: $(FLOW_DIR)/kit/done

# Floorplan: outline, macros, taps, pins and power grid
$(FLOW_STAMPS)/floorplan: FORCE $(FLOW_STAMPS)/synth $(FLOW_STAMPS)/views
	$(call flow_stamp,$@,$(FLOW_STAMPS)/synth $(FLOW_STAMPS)/views $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/floorplan.tcl flow/lock_manager/pdn.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan | $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/kit/done
	$(call flow_run,floorplan,$(OPENROAD_RUN) flow/lock_manager/floorplan.tcl)

flow-floorplan: $(FLOW_DIR)/2_floorplan.odb

# Global placement with scan stitched, legalized
$(FLOW_STAMPS)/global: FORCE $(FLOW_STAMPS)/floorplan
	$(call flow_stamp,$@,$(FLOW_STAMPS)/floorplan $(FLOW_COMMON) $(FLOW_SDC) flow/lib/scan.tcl flow/lib/cluster.tcl flow/lock_manager/global.tcl)

$(FLOW_DIR)/3_global.odb: $(FLOW_STAMPS)/global | $(FLOW_DIR)/2_floorplan.odb
	$(call flow_run,global,$(OPENROAD_RUN) flow/lock_manager/global.tcl)

flow-global: $(FLOW_DIR)/3_global.odb

# Repair at both corners, legalized
$(FLOW_STAMPS)/place: FORCE $(FLOW_STAMPS)/global
	$(call flow_stamp,$@,$(FLOW_STAMPS)/global $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/place.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/place | $(FLOW_DIR)/3_global.odb
	$(call flow_run,place,$(OPENROAD_RUN) flow/lock_manager/place.tcl)

flow-place: $(FLOW_DIR)/3_place.odb

place: flow-place

# Clock trees, trunk rule and repair with the trees in place
$(FLOW_STAMPS)/cts: FORCE $(FLOW_STAMPS)/place
	$(call flow_stamp,$@,$(FLOW_STAMPS)/place $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/clock.tcl flow/lib/clock_tree.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_STAMPS)/cts | $(FLOW_DIR)/3_place.odb
	$(call flow_run,cts,$(OPENROAD_RUN) flow/lock_manager/clock.tcl)

flow-cts: $(FLOW_DIR)/4_cts.odb

# Global routing and repair
$(FLOW_STAMPS)/route: FORCE $(FLOW_STAMPS)/cts
	$(call flow_stamp,$@,$(FLOW_STAMPS)/cts $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/route.tcl)

$(FLOW_DIR)/5_repair.odb: $(FLOW_STAMPS)/route | $(FLOW_DIR)/4_cts.odb
	$(call flow_run,route,$(OPENROAD_RUN) flow/lock_manager/route.tcl)

# The clock trunks alone
$(FLOW_STAMPS)/pass: FORCE $(FLOW_STAMPS)/route
	$(call flow_stamp,$@,$(FLOW_STAMPS)/route $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/pass.tcl flow/lib/trunks.tcl)

$(FLOW_DIR)/5_trunk_pass.odb: $(FLOW_STAMPS)/pass | $(FLOW_DIR)/5_repair.odb
	$(call flow_run,pass,$(OPENROAD_RUN) flow/lock_manager/pass.tcl)

# Antenna diodes on the trunks, in up to four rounds
$(FLOW_STAMPS)/trunks: FORCE $(FLOW_STAMPS)/pass
	$(call flow_stamp,$@,$(FLOW_STAMPS)/pass $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/trunks.tcl flow/lib/trunks.tcl)

$(FLOW_DIR)/5_trunks.odb: $(FLOW_STAMPS)/trunks | $(FLOW_DIR)/5_trunk_pass.odb
	$(call flow_run,trunks_1,TRUNKS_ROUND=1 $(OPENROAD_RUN) flow/lock_manager/trunks.tcl)
	$(call flow_run,trunks_2,TRUNKS_ROUND=2 $(OPENROAD_RUN) flow/lock_manager/trunks.tcl)
	$(call flow_run,trunks_3,TRUNKS_ROUND=3 $(OPENROAD_RUN) flow/lock_manager/trunks.tcl)
	$(call flow_run,trunks_4,TRUNKS_ROUND=4 $(OPENROAD_RUN) flow/lock_manager/trunks.tcl)

# Detailed routing of the signal nets, with fill cells
$(FLOW_STAMPS)/detail: FORCE $(FLOW_STAMPS)/trunks
	$(call flow_stamp,$@,$(FLOW_STAMPS)/trunks $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/detail.tcl flow/lib/trunks.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_STAMPS)/detail | $(FLOW_DIR)/5_trunks.odb
	$(call flow_run,detail,$(OPENROAD_RUN) flow/lock_manager/detail.tcl)

flow-route: $(FLOW_DIR)/5_route.odb

# Final database, DEF and GDS
$(FLOW_STAMPS)/finish: FORCE $(FLOW_STAMPS)/detail
	$(call flow_stamp,$@,$(FLOW_STAMPS)/detail $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/finish.tcl flow/lib/stream.py)

$(FLOW_DIR)/final.gds: $(FLOW_STAMPS)/finish | $(FLOW_DIR)/5_route.odb
	$(call flow_run,finish,$(OPENROAD_RUN) flow/lock_manager/finish.tcl)

flow-finish: $(FLOW_DIR)/final.gds

# ECO round on the routed database, with its own extraction. It is not yet
# part of the chain to GDS: its antenna round stopped with GRT-0232 in run
# r10, so finish reads the routed database.
$(FLOW_STAMPS)/eco: FORCE $(FLOW_STAMPS)/detail
	$(call flow_stamp,$@,$(FLOW_STAMPS)/detail $(FLOW_COMMON) $(FLOW_SDC) flow/lock_manager/eco.tcl)

$(FLOW_DIR)/5_eco.odb: $(FLOW_STAMPS)/eco | $(FLOW_DIR)/5_route.odb
	$(call flow_run,eco,$(OPENROAD_RUN) flow/lock_manager/eco.tcl)

flow-eco: $(FLOW_DIR)/5_eco.odb

# Hand-off views in $(HANDOFF_DIR): GDS, DEF, abstract LEF, netlist, SPEF
# and a timing model per corner, and SDC per mode and corner. They read the
# finish stage's outputs and never build them, so that a copied run folder
# gets its views without the flow; make signoff runs flow-finish first.
# Each corner's model and each mode's constraints come from a session of
# their own. The clock-net report goes beside the views, and make reads
# every view back before the target passes.
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_INPUTS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(foreach role,slow typical fast,$(FLOW_DIR)/reports/final.$(role).spef)
HANDOFF_RUN = $(OPENROAD_RUN) flow/lock_manager/handoff.tcl
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

$(HANDOFF_INPUTS):
	@echo "handoff: no $@; make flow-finish writes it"; exit 1

$(HANDOFF_DIR)/lock_manager.lef: $(HANDOFF_INPUTS) $(FLOW_COMMON) $(FLOW_SDC) flow/lib/handoff.tcl flow/lock_manager/handoff.tcl
	@rm -f $@
	$(call flow_run,handoff_model_fast,HANDOFF_CORNER=fast HANDOFF_VIEW=model $(HANDOFF_RUN))
	$(call flow_run,handoff_func_fast,HANDOFF_CORNER=fast HANDOFF_VIEW=func $(HANDOFF_RUN))
	$(call flow_run,handoff_shift_fast,HANDOFF_CORNER=fast HANDOFF_VIEW=shift $(HANDOFF_RUN))
	$(call flow_run,handoff_model_typical,HANDOFF_CORNER=typical HANDOFF_VIEW=model $(HANDOFF_RUN))
	$(call flow_run,handoff_func_typical,HANDOFF_CORNER=typical HANDOFF_VIEW=func $(HANDOFF_RUN))
	$(call flow_run,handoff_shift_typical,HANDOFF_CORNER=typical HANDOFF_VIEW=shift $(HANDOFF_RUN))
	$(call flow_run,handoff_model_slow,HANDOFF_CORNER=slow HANDOFF_VIEW=model $(HANDOFF_RUN))
	$(call flow_run,handoff_shift_slow,HANDOFF_CORNER=slow HANDOFF_VIEW=shift $(HANDOFF_RUN))
	$(call flow_run,handoff_func_slow,HANDOFF_CORNER=slow HANDOFF_VIEW=func $(HANDOFF_RUN))

# The report is kept whatever its verdict, which make clock-nets checks. It
# fails here only when no report was written.
$(HANDOFF_DIR)/clock_nets.txt: $(FLOW_DIR)/final.odb $(FLOW_COMMON) tests/clock_nets.tcl
	@mkdir -p $(@D) $(FLOW_LOGS)
	@rm -f $@
	@CLOCK_NETS_REPORT=$@ $(OPENROAD_RUN) tests/clock_nets.tcl > $(FLOW_LOGS)/handoff_clock_nets.log 2>&1; \
	if grep -qxF "report: $@" $(FLOW_LOGS)/handoff_clock_nets.log && [ -s $@ ]; then \
		echo "handoff: $@ written"; grep "^clock_nets:" $(FLOW_LOGS)/handoff_clock_nets.log; \
	else \
		tail -5 $(FLOW_LOGS)/handoff_clock_nets.log; echo "handoff: no clock-net report, see $(FLOW_LOGS)/handoff_clock_nets.log"; exit 1; \
	fi

# The stamp is written only when every view reads back clean.
$(FLOW_STAMPS)/readback: $(HANDOFF_DIR)/lock_manager.lef $(wildcard tests/handoff/*.tcl tests/handoff/*.py)
	@mkdir -p $(@D)
	@rm -f $@
	$(HANDOFF_PYTHON) tests/handoff/readback.py $(HANDOFF_DIR) --reference $(FLOW_DIR)/reports/handoff \
		--logs $(FLOW_LOGS)/readback --threads $(FLOW_THREADS)
	@touch $@

handoff: $(FLOW_STAMPS)/readback $(HANDOFF_DIR)/clock_nets.txt

flow-handoff: handoff

# The project's own floorplan and scan check on the placed database
check-floorplan: $(FLOW_DIR)/3_global.odb
	$(OPENROAD_RUN) tests/check_floorplan.tcl

# CI: the flow through global placement, with its gates, and the check
ci-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory flow-global check-floorplan && \
	echo "ci-place: passed in $$(( $$(date +%s) - start )) s"

# The grade must refuse a value looser than the kit's
test-grade: $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD_RUN) tests/grade_looser.tcl

flow-clean:
	rm -rf $(FLOW_DIR)
