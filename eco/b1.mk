# B1 change: the hub's head-of-line timer holds while the release link is down.
# The patch applies to a copy of the B0 tree (build/b1_src), since B1 is a
# stepping of the hub on the B0 stepping.

B1_PATCH := eco/b1_timer_hold.patch
B1_SRC := $(BUILD)/b1_src
B1_FAILS := $(BUILD)/b1_bench_fails

# PATCHED TREE
# The hub's design file points into the copy and takes the B0 bank's RTL for
# its bench. The top's is the B0 top's, moved to the copy.
$(B1_SRC)/.patched: $(ECO_SRC)/.patched $(B1_PATCH) flow/lrm_hub/sources.mk designs/lrm_hub.json
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)/flow/lrm_hub
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/doc $(ECO_SRC)/tests $(ECO_SRC)/designs \
		$(ECO_SRC)/design.json $(ECO_SRC)/Makefile $(B1_SRC)/
	cp -r $(ECO_SRC)/flow/lrm_bank $(B1_SRC)/flow/
	cp flow/lrm_hub/sources.mk $(B1_SRC)/flow/lrm_hub/
	patch -p1 -s -d $(B1_SRC) < $(B1_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	  move = lambda path: src + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  d["files"] = [move(f) for f in d["files"]]; bench = d["bench"]["files"]; \
	  bench.insert(bench.index("rtl/lrm_bank.sv"), "rtl/lrm_bank_tie.sv"); \
	  d["bench"]["files"] = [move(f) for f in bench]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' designs/lrm_hub.json $(B1_SRC) $(B1_SRC)/designs/lrm_hub_b1.json
	sed 's#"$(ECO_SRC)/#"$(B1_SRC)/#' $(ECO_SRC)/designs/lrm_top_eco.json > $(B1_SRC)/designs/lrm_top_b1.json
	touch $@

b1-src: $(B1_SRC)/.patched

# BENCH
# Every landing run on the patched tree, the saturation run, and the trace
# runs against the patched reference model
b1-sim-all: $(B1_SRC)/.patched
	$(MAKE) --no-print-directory -C $(B1_SRC) sim-all

b1-sim-long: $(B1_SRC)/.patched
	$(MAKE) --no-print-directory -C $(B1_SRC) sim-long

b1-model-check: $(B1_SRC)/.patched
	$(MAKE) --no-print-directory -C $(B1_SRC) model-check

# The B1 bench on the B0 RTL must fail its link-down checks in the links run,
# and the B1 reference model must reject that run's trace, or neither would
# see the change.
B1_FAILS_RTL = $(ECO_SRC)/rtl/lrm_pkg.sv $(filter-out %/lrm_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

b1-bench-fails: $(B1_SRC)/.patched
	@mkdir -p $(B1_FAILS)
	verilator $(VERILATOR_FLAGS) --Mdir $(B1_FAILS)/obj -o ../Vlrm_tb \
		$(B1_FAILS_RTL) $(SIM_MODELS) $(B1_SRC)/tb/lrm_tb.sv > $(B1_FAILS)/build.log 2>&1
	@if $(B1_FAILS)/Vlrm_tb +test=links +trace +period_ns=1 > $(B1_FAILS)/links.log 2>&1 && \
	  $(call SIM_JUDGE,$(B1_FAILS)/links.log); then \
	  echo "the B1 bench passed on the B0 RTL"; exit 1; \
	fi
	@grep -m 4 'ERROR' $(B1_FAILS)/links.log
	@if $(PYTHON) $(B1_SRC)/model/lrm_ref.py $(B1_FAILS)/links.log > $(B1_FAILS)/model.log 2>&1; then \
	  echo "the B1 reference model accepted the B0 RTL's trace"; exit 1; \
	fi
	@grep -m 2 'MISMATCH' $(B1_FAILS)/model.log
	@echo "the B1 bench and model fail on the B0 RTL, as they must"

.PHONY: b1-src b1-sim-all b1-sim-long b1-model-check b1-bench-fails
