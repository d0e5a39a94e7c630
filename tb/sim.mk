SIM_DIR := $(BUILD)/sim
SIM_RTL := rtl/lrm_pkg.sv $(filter-out rtl/lrm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_R.sv
SIM_BENCH := tb/lrm_tb.sv
SIM_TESTS := workload idle latency reset_core reset_ahb timeout ecc ties links protocol mixed quarantine return_credit release_credit
# Runs outside the landing set, too long for it
SIM_LONG_TESTS := saturation
SIM_BIN := $(SIM_DIR)/Vlrm_tb
TEST ?= workload
SEED ?=
TRACE_TESTS ?= workload mixed timeout ecc links quarantine
SIM_JOBS ?= 4
VERILATOR_FLAGS := --binary --timing --build-jobs $(SIM_JOBS) -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module lrm_tb

# A run passes when its last line, after the simulator's own trailer, is BENCH PASS.
SIM_JUDGE = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/obj -o ../Vlrm_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

sim: $(SIM_BIN)
	@start=$$(date +%s%N); \
	$(SIM_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=1 > $(SIM_DIR)/$(TEST).log 2>&1; \
	end=$$(date +%s%N); \
	grep -E 'ERROR|FIGURE|BENCH' $(SIM_DIR)/$(TEST).log | head -n 40; \
	echo "$(TEST): $$(( (end - start) / 1000000 )) ms"; \
	$(call SIM_JUDGE,$(SIM_DIR)/$(TEST).log)

sim-all: $(SIM_BIN)
	@status=0; \
	for test in $(SIM_TESTS); do \
	  $(MAKE) --no-print-directory sim TEST=$$test || { echo "$$test FAILED"; status=1; }; \
	done; \
	exit $$status

sim-long: $(SIM_BIN)
	@status=0; \
	for test in $(SIM_LONG_TESTS); do \
	  $(MAKE) --no-print-directory sim TEST=$$test || { echo "$$test FAILED"; status=1; }; \
	done; \
	exit $$status

# The bench prints its stimulus and records with +trace, and the reference model
# must agree with every record. The model also reads the trace of a failing run, so
# that a design miss shows from both sides. The stored wrong trace must be rejected.
model-check: $(SIM_BIN)
	@if $(PYTHON) model/lrm_ref.py tests/cases/model_wrong_trace.txt > $(SIM_DIR)/model_wrong.log 2>&1; then \
	  echo "reference model accepted tests/cases/model_wrong_trace.txt"; exit 1; \
	else \
	  grep -m 3 MISMATCH $(SIM_DIR)/model_wrong.log; echo "reference model rejects the wrong trace, as it must"; \
	fi
	@status=0; \
	for test in $(TRACE_TESTS); do \
	  $(SIM_BIN) +test=$$test +trace +period_ns=1 > $(SIM_DIR)/trace_$$test.log 2>&1; \
	  $(call SIM_JUDGE,$(SIM_DIR)/trace_$$test.log) || { echo "$$test: bench run failed"; status=1; }; \
	  $(PYTHON) model/lrm_ref.py $(SIM_DIR)/trace_$$test.log > $(SIM_DIR)/model_$$test.log 2>&1 || status=1; \
	  echo "$$test: $$(tail -n 1 $(SIM_DIR)/model_$$test.log)"; \
	done; \
	exit $$status

# RELEASE LATENCY
# The bad case delays the records in the bench's own output model by two cycles,
# which must read as 11 against the limit of 10 and fail with exit code 1.
check-release-latency: $(SIM_BIN)
	tb/release_latency.sh $(SIM_BIN) $(SIM_DIR)/release_latency.log

check-release-latency-fails: $(SIM_BIN)
	$(call expect_exit,1,release_latency_receiver_delay,tb/release_latency.sh $(SIM_BIN) \
	  $(SIM_DIR)/release_latency_receiver_delay.log tests/cases/release_latency_receiver_delay.txt)

.PHONY: sim sim-all sim-long model-check check-release-latency check-release-latency-fails
