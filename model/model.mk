# MURPHI MODELS
# Each counterexample run turns off the rule that fixes it and must fail with
# the same message again, so a model that stopped checking is noticed.

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# run name, model, constant overrides, expected result (pass or the error text)
define model_run
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	sed -e '' $(foreach kv,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(kv))): \)[^;]*;/\1$(word 2,$(subst =, ,$(kv)));/') model/$(2).m > $(MODEL_DIR)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck $(MODEL_DIR)/$(1).m -o $(MODEL_DIR)/$(1).c
	cc -O2 -mcx16 -pthread $(MODEL_DIR)/$(1).c -o $(MODEL_DIR)/$(1)
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	summary="$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' ')"; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(4)" = "pass" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then echo "model $(1): PASS,$$summary"; \
	  else echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q '$(4)' $(MODEL_DIR)/$(1).log; then echo "model $(1): counterexample reproduced ($(4)),$$summary"; \
	  else echo "model $(1): FAIL, expected \"$(4)\", see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	fi
endef

model: model-messages model-pipeline model-counterexamples

model-messages:
	$(call model_run,messages,messages,,pass)
	$(call model_run,messages_overdue,messages,RESETS=0 OVERDUE_ENGINES=true,pass)

model-pipeline:
	$(call model_run,pipeline,pipeline,,pass)

model-counterexamples:
	$(call model_run,cex_link_hold,messages,LINK_HOLD=false,credits: return link within buffer depth)
	$(call model_run,cex_pending_at_order,messages,PENDING_AT_ORDER=false,data: lookup both merged and pending)
	$(call model_run,cex_quarantine_margin,messages,QUARANTINE_MARGIN=false,ownership: every owed return)
	$(call model_run,cex_overdue_chain,messages,RESETS=0 OVERDUE_ENGINES=true OVERDUE_TAINT=false,ownership: every owed return)
	$(call model_run,cex_timer_disabled,messages,TIMER_ENABLED=false,deadlock)
	$(call model_run,cex_head_ready_late,pipeline,HEAD_READY_NEXT=false,throughput: hub waits)
	$(call model_run,cex_head_ready_late_data,pipeline,HEAD_READY_NEXT=false STALL_LIMIT=3,data: lookup both merged and pending)
	$(call model_run,cex_read_bit,pipeline,READ_BIT=false,order: entry read twice)
	$(call model_run,cex_head_wait,pipeline,HEAD_WAIT_QUALIFIED=false,order: time-out order still on its way)

.PHONY: model model-messages model-pipeline model-counterexamples
