# Stripe lock manager
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/lock_manager.toml
BUILD := build

include model/model.mk
include flow/flow.mk
include tests/sim.mk
include tests/layout.mk
include tests/handoff.mk

.PHONY: help bench mutants coverage early ci ci-function depth-guard signoff own-checks clean picture picture-routed

help:
	@echo "make bench      testbench runs through signoff (design, bench)"
	@echo "make mutants    bench, then the mutant draw"
	@echo "make model      both Murphi models (not in CI)"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make ci         what CI runs"
	@echo "make handoff    hand-off views of the final database, read back"
	@echo "make signoff    every stage to GDS and the hand-off views, then the"
	@echo "                whole sign-off and the project's own checks"

bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage

# Placement gates, then early sign-off
early: ci-place
	signoff run $(SIGNOFF_CONFIG) -j 8 -D flow=$(FLOW_DIR) --early $(FLOW_DIR)/3_global.odb --out $(BUILD)/signoff/early

# Bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

ci: ci-function depth-guard early

# A window depth below 7 must stop elaboration; 7 and 12 must elaborate
DEPTH_DIR := $(BUILD)/depth
DEPTH_READ = yosys -p "read_slang --top lm_window -G DEPTH=$(1) rtl/lm_pkg.sv rtl/lm_window.sv"

depth-guard:
	@mkdir -p $(DEPTH_DIR)
	@for depth in 7 12; do \
		$(call DEPTH_READ,$$depth) > $(DEPTH_DIR)/depth_$$depth.log 2>&1 || \
			{ tail -5 $(DEPTH_DIR)/depth_$$depth.log; echo "depth-guard: FAIL depth $$depth does not elaborate"; exit 1; }; \
	done
	@if $(call DEPTH_READ,6) > $(DEPTH_DIR)/depth_6.log 2>&1; then \
		echo "depth-guard: FAIL depth 6 elaborates"; exit 1; \
	fi
	@grep -q "DEPTH 6 is below 7" $(DEPTH_DIR)/depth_6.log || \
		{ tail -5 $(DEPTH_DIR)/depth_6.log; echo "depth-guard: FAIL depth 6 stopped without the depth message"; exit 1; }
	@echo "depth-guard: PASS depth 6 stops elaboration, 7 and 12 elaborate"

# Project checks, each run whatever the others give
OWN_CHECKS := scan-shift four-state clock-nets clock-skew clock-slew derate-check layout-selftest handoff-selftest

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Full run to GDS and sign-off
# SIGNOFF OPEN (misses on the pending list) exits 0. The figures of the
# sign-off run go to runs/signoff.csv.
signoff: flow-finish
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 -D flow=$(FLOW_DIR) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Picture of the placed block
picture: $(FLOW_DIR)/3_place.odb
	PICTURE_DATABASE=$(FLOW_DIR)/3_place.odb PICTURE_BOXES=$(FLOW_DIR)/reports/picture_boxes.txt \
	    openroad -no_init -no_splash -exit flow/lib/picture_dump.tcl
	$${PYTHON_EXE:-python3} flow/lib/picture.py $(FLOW_DIR)/reports/picture_boxes.txt doc/images/placed.png

# Picture of the routed block
picture-routed: $(FLOW_DIR)/final.odb
	PICTURE_DATABASE=$(FLOW_DIR)/final.odb PICTURE_BOXES=$(FLOW_DIR)/reports/picture_routed_boxes.txt \
	    openroad -no_init -no_splash -exit flow/lib/picture_dump.tcl
	$${PYTHON_EXE:-python3} flow/lib/picture.py $(FLOW_DIR)/reports/picture_routed_boxes.txt doc/images/routed.png

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow
