# Hand-off read-back on broken views

HANDOFF_BAD := build/tests/handoff/bad
HANDOFF_BAD_RUN = $(HANDOFF_PYTHON) tests/handoff/readback.py $(HANDOFF_BAD) --reference $(FLOW_DIR)/reports/handoff \
	--logs $(HANDOFF_BAD)/logs --threads $(FLOW_THREADS)

.PHONY: handoff-selftest

# A register whose clock came 0.155 ns ahead of the mean arrival at ss in
# run r45
HANDOFF_FAR_REGISTER := u_core.u_grant_queue.storage[0][5]$$_DFFE_PP_/CLK

# Good views, one replaced per case
handoff-selftest:
	@test -f $(HANDOFF_DIR)/lock_manager.lef || { echo "handoff-selftest: no views in $(HANDOFF_DIR), make handoff writes them"; exit 1; }
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@for view in $(HANDOFF_DIR)/lock_manager*; do ln -s "$$(realpath $$view)" $(HANDOFF_BAD)/$$(basename $$view); done

# SDC naming a missing port
	@rm $(HANDOFF_BAD)/lock_manager_func_ss_100C_1v60.sdc
	$(HANDOFF_PYTHON) tests/handoff/break_view.py sdc $(HANDOFF_DIR)/lock_manager_func_ss_100C_1v60.sdc \
		$(HANDOFF_BAD)/lock_manager_func_ss_100C_1v60.sdc --name acq_bogus
	@if $(HANDOFF_BAD_RUN) --only netlist --corners slow --modes func > $(HANDOFF_BAD)/sdc.log 2>&1; then \
		echo "handoff-selftest: FAIL the read-back passed an SDC naming a port that does not exist"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_BAD)/sdc.log
	@grep "FAIL" $(HANDOFF_BAD)/sdc.log | grep -q "acq_bogus" || { echo "handoff-selftest: FAIL the read-back did not name acq_bogus"; exit 1; }

# Port delays said to count from a register away from the mean arrival
	@rm $(HANDOFF_BAD)/lock_manager_func_ss_100C_1v60.sdc
	$(HANDOFF_PYTHON) tests/handoff/break_view.py reference $(HANDOFF_DIR)/lock_manager_func_ss_100C_1v60.sdc \
		$(HANDOFF_BAD)/lock_manager_func_ss_100C_1v60.sdc --name '$(HANDOFF_FAR_REGISTER)'
	@if $(HANDOFF_BAD_RUN) --only reference --corners slow --modes func > $(HANDOFF_BAD)/reference.log 2>&1; then \
		echo "handoff-selftest: FAIL the read-back passed port delays counted from a register away from the mean"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_BAD)/reference.log
	@grep "FAIL" $(HANDOFF_BAD)/reference.log | grep -qF '$(HANDOFF_FAR_REGISTER)' || \
		{ echo "handoff-selftest: FAIL the read-back did not name $(HANDOFF_FAR_REGISTER)"; exit 1; }

# Second top cell
	@rm $(HANDOFF_BAD)/lock_manager.gds
	$(HANDOFF_PYTHON) tests/handoff/break_view.py gds $(HANDOFF_DIR)/lock_manager.gds $(HANDOFF_BAD)/lock_manager.gds --name stray
	@if $(HANDOFF_BAD_RUN) --only gds > $(HANDOFF_BAD)/gds.log 2>&1; then \
		echo "handoff-selftest: FAIL the read-back passed a layout with two top cells"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_BAD)/gds.log
	@grep "FAIL" $(HANDOFF_BAD)/gds.log | grep -q "2 top cells (lock_manager, stray)" || { echo "handoff-selftest: FAIL the read-back did not name the cell stray"; exit 1; }

# Liberty group left open
	@rm $(HANDOFF_BAD)/lock_manager_ss_100C_1v60.lib
	$(HANDOFF_PYTHON) tests/handoff/break_view.py liberty $(HANDOFF_DIR)/lock_manager_ss_100C_1v60.lib \
		$(HANDOFF_BAD)/lock_manager_ss_100C_1v60.lib --name acq_ready
	@if $(HANDOFF_BAD_RUN) --only liberty --corners slow > $(HANDOFF_BAD)/liberty.log 2>&1; then \
		echo "handoff-selftest: FAIL the read-back passed a model with a group left open"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_BAD)/liberty.log
	@grep "FAIL" $(HANDOFF_BAD)/liberty.log | grep -q "lock_manager_ss_100C_1v60.lib line [0-9]*, syntax error" || \
		{ echo "handoff-selftest: FAIL the read-back did not find the syntax error"; exit 1; }

	@echo "handoff-selftest: PASS the read-back failed on a port that does not exist, a reference register away from the mean, a second top cell and a group left open"
