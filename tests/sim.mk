# Gate-level simulations of the final netlist

SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_DIR ?= build/flow/lock_manager
NETLIST ?= $(FLOW_DIR)/final.v
SIM_DIR ?= build/tests/sim
SCAN_DIR ?= $(SIM_DIR)/scan
FOUR_STATE_DIR ?= $(SIM_DIR)/four_state

PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp
SIM_TIMEOUT ?= 600

# Kit cell models and Liberty pins
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SIM_LIBERTY := --liberty $(SIM_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    $(foreach macro,$(SIM_MACROS),--liberty $(SIM_KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SIM_MODELS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(foreach macro,$(SIM_MACROS),$(SIM_DIR)/models/$(macro).v)
SIM_COMPILE := $(IVERILOG) -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: scan-shift four-state scan-shift-selftest four-state-selftest

# Icarus refuses the SRAM models of the kit, which use their memory array in
# a message before declaring it. The run-time copies declare it first and drop
# the message printed on each access.
$(SIM_DIR)/models/%.v: $(SIM_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	awk '/^reg \[DATA_WIDTH-1:0\] +mem /{next} {print} /output \[DATA_WIDTH-1:0\] dout1;/{print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' $< \
	    | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > $@

# Scan shift
scan-shift: $(SIM_MODELS)
	@test -f $(NETLIST) || { echo "scan-shift: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/chains.py $(NETLIST) $(SIM_LIBERTY) --plusargs $(SCAN_DIR)/chains.args --list $(SCAN_DIR)/chains.txt
	$(SIM_COMPILE) -s scan_shift_tb -o $(SCAN_DIR)/scan_shift.vvp tests/scan/scan_shift_tb.sv $(NETLIST) $(SIM_MODELS)
	@timeout $(SIM_TIMEOUT) $(VVP) -n $(SCAN_DIR)/scan_shift.vvp $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/scan_shift.log; \
	status=$$?; \
	grep -E '^(scan shift|chain [0-9]+: length|SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ]; then echo "scan-shift: simulation ended with status $$status"; exit 1; fi; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# Four-state reset
four-state: $(SIM_MODELS)
	@test -f $(NETLIST) || { echo "four-state: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	$(SIM_COMPILE) -s four_state_tb -o $(FOUR_STATE_DIR)/four_state.vvp tests/four_state/four_state_tb.sv $(NETLIST) $(SIM_MODELS)
	@timeout $(SIM_TIMEOUT) $(VVP) -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/four_state.log; \
	status=$$?; \
	grep -E '^(four-state|FOUR STATE)' $(FOUR_STATE_DIR)/four_state.log; \
	if [ $$status -ne 0 ]; then echo "four-state: simulation ended with status $$status"; exit 1; fi; \
	grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log

# Scan self-test on two broken copies
# A scan enable tied low can only be seen in simulation, and a scan data pin
# tied low must already stop the trace.
SCAN_SELFTEST_DIR := $(SIM_DIR)/scan_selftest

scan-shift-selftest: $(SIM_MODELS)
	@test -f $(NETLIST) || { echo "scan-shift-selftest: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_SELFTEST_DIR)
	$(PYTHON) tests/scan/chains.py $(NETLIST) $(SIM_LIBERTY) --list $(SCAN_SELFTEST_DIR)/chains.txt > $(SCAN_SELFTEST_DIR)/trace.log

	$(PYTHON) tests/scan/break_link.py $(NETLIST) $(SCAN_SELFTEST_DIR)/chains.txt --chain 3 --pin SCE --net "1'b0" --out $(SCAN_SELFTEST_DIR)/enable_cut.v
	@if $(MAKE) --no-print-directory -f $(SIM_MAKEFILE) scan-shift NETLIST=$(SCAN_SELFTEST_DIR)/enable_cut.v \
	        SCAN_DIR=$(SCAN_SELFTEST_DIR)/enable_cut > $(SCAN_SELFTEST_DIR)/enable_cut.log 2>&1; then \
	    echo "scan-shift-selftest: FAIL, the shift test passed a flop whose scan enable is tied low"; exit 1; \
	fi
	@grep -E '^(chain [0-9]+: length|SCAN SHIFT)' $(SCAN_SELFTEST_DIR)/enable_cut.log
	@failing=$$(awk '/^chain [0-9]+: length/ && $$(NF-1) > 0 { print $$2 }' $(SCAN_SELFTEST_DIR)/enable_cut.log); \
	if [ "$$failing" != "3:" ]; then echo "scan-shift-selftest: FAIL, expected mismatches on chain 3 alone"; exit 1; fi

	$(PYTHON) tests/scan/break_link.py $(NETLIST) $(SCAN_SELFTEST_DIR)/chains.txt --chain 5 --pin SCD --net "1'b0" --out $(SCAN_SELFTEST_DIR)/data_cut.v
	@if $(MAKE) --no-print-directory -f $(SIM_MAKEFILE) scan-shift NETLIST=$(SCAN_SELFTEST_DIR)/data_cut.v \
	        SCAN_DIR=$(SCAN_SELFTEST_DIR)/data_cut > $(SCAN_SELFTEST_DIR)/data_cut.log 2>&1; then \
	    echo "scan-shift-selftest: FAIL, the shift test passed a chain with a cut link"; exit 1; \
	fi
	@grep '^chains:' $(SCAN_SELFTEST_DIR)/data_cut.log
	@grep -q '^chains: chain 5 cannot be traced' $(SCAN_SELFTEST_DIR)/data_cut.log || \
	    { echo "scan-shift-selftest: FAIL, expected chain 5 to be reported as cut"; exit 1; }
	@echo "scan-shift-selftest: PASS, the scan test failed on both broken copies"

# Four-state self-test, acq_ready without reset
FOUR_STATE_SELFTEST_DIR := $(SIM_DIR)/four_state_selftest

four-state-selftest: $(SIM_MODELS)
	@test -f $(NETLIST) || { echo "four-state-selftest: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(FOUR_STATE_SELFTEST_DIR)
	$(PYTHON) tests/four_state/break_output.py $(NETLIST) $(SIM_LIBERTY) --output acq_ready --out $(FOUR_STATE_SELFTEST_DIR)/acq_ready.v
	@if $(MAKE) --no-print-directory -f $(SIM_MAKEFILE) four-state NETLIST=$(FOUR_STATE_SELFTEST_DIR)/acq_ready.v \
	        FOUR_STATE_DIR=$(FOUR_STATE_SELFTEST_DIR)/acq_ready > $(FOUR_STATE_SELFTEST_DIR)/acq_ready.log 2>&1; then \
	    echo "four-state-selftest: FAIL, the four-state test passed an acq_ready flop without reset"; exit 1; \
	fi
	@grep -E '^(four-state|FOUR STATE)' $(FOUR_STATE_SELFTEST_DIR)/acq_ready.log
	@grep -q '^four-state: acq_ready unknown' $(FOUR_STATE_SELFTEST_DIR)/acq_ready.log || \
	    { echo "four-state-selftest: FAIL, expected acq_ready to be reported unknown"; exit 1; }
	@echo "four-state-selftest: PASS, the four-state test failed on the broken copy"
