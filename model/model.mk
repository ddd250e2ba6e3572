# Murphi models (not in CI)

MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2

.PHONY: model

# One model run. A variant that leaves the file unchanged fails, which
# catches a renamed constant.
# Arguments: run name, model file, sed script, expected text in the log
define model_run
$(MODEL_DIR)/$(1).log: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e "" $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	@if [ -n "$(3)" ] && cmp -s model/$(2).m $(MODEL_DIR)/$(1).m; then \
	  echo "model $(1): variant changed nothing"; exit 1; fi
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).run 2>&1; \
	status=$$$$?; \
	echo "seconds: $$$$(( $$$$(date +%s) - start ))" >> $(MODEL_DIR)/$(1).run; \
	if [ $$$$status -eq 124 ]; then echo "model $(1): past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if ! grep -aq "$(4)" $(MODEL_DIR)/$(1).run; then \
	  echo "model $(1): expected '$(4)'"; tail -n 20 $(MODEL_DIR)/$(1).run; exit 1; fi; \
	if [ "$(4)" = "No error found" ] && [ $$$$status -ne 0 ]; then \
	  echo "model $(1): exit status $$$$status"; exit 1; fi
	@grep -a -A2 "State Space Explored" $(MODEL_DIR)/$(1).run | tail -n 1
	@tail -n 1 $(MODEL_DIR)/$(1).run
	mv $(MODEL_DIR)/$(1).run $(MODEL_DIR)/$(1).log
model: $(MODEL_DIR)/$(1).log
endef

# Design as specified
$(eval $(call model_run,protocol,lock_protocol,,No error found))
$(eval $(call model_run,protocol_guard,lock_protocol,-e 's/^  TRACK_BOUNCES: false;/  TRACK_BOUNCES: true;/' -e 's/^  GUARD: false;/  GUARD: true;/',No error found))
$(eval $(call model_run,pipeline,lock_pipeline,,No error found))

# Variants that must fail
$(eval $(call model_run,protocol_no_hand_back,lock_protocol,-e 's/^  HAND_BACK: true;/  HAND_BACK: false;/',no request waits while nothing can move))
$(eval $(call model_run,protocol_no_guard,lock_protocol,-e 's/^  TRACK_BOUNCES: false;/  TRACK_BOUNCES: true;/',a retry is not turned away without end))
$(eval $(call model_run,protocol_guard_ends_at_chain,lock_protocol,-e 's/^  TRACK_BOUNCES: false;/  TRACK_BOUNCES: true;/' -e 's/^  GUARD: false;/  GUARD: true;/' -e 's/^  ROOM_UNTIL_GRANT: true;/  ROOM_UNTIL_GRANT: false;/' -e 's/^  REQUESTERS: 4;/  REQUESTERS: 2;/',a retry is not turned away without end))
$(eval $(call model_run,pipeline_stale_next,lock_pipeline,-e 's/^  CLEAR_SINGLE: true;/  CLEAR_SINGLE: false;/',updated words differ from the reference))
$(eval $(call model_run,pipeline_window_8,lock_pipeline,-e 's/^  LAST: 9;/  LAST: 8;/',decide uses a read captured on the edge of a write))
