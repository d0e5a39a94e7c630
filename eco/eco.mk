# B0 change: the patched tree in build/eco_src and the change applied to the
# routed bank as a variant of its own (results/asap7/lrm_bank/eco).

ECO_PATCH := eco/b0_tcam_tie.patch
ECO_SRC := $(BUILD)/eco_src
ECO_TREE := rtl tb model doc tests designs design.json flow/lrm_bank/sources.mk
ECO_BASE := $(lrm_bank_FINAL)
ECO_RESULTS := $(BUILD)/lrm_bank/results/asap7/lrm_bank/eco
ECO_REPORTS := $(BUILD)/lrm_bank/reports/eco
ECO_VIEWS := $(BUILD)/lrm_bank/views_eco
# The change's own route repeats only at a fixed thread count, the count of
# its run of record (so_bank_eco7).
ECO_NUM_CORES := 3
ECO_RUN = $(call ORFS_RUN,lrm_bank) FLOW_VARIANT=eco NUM_CORES=$(ECO_NUM_CORES)

# RTL files that the patch adds, and the bank's sources in the patched tree
ECO_PATCHED := $(shell sed -n 's#^+++ b/\(rtl/.*\.sv\)#\1#p' $(ECO_PATCH))
ECO_NEW_RTL := $(foreach file,$(ECO_PATCHED),$(if $(wildcard $(file)),,$(file)))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(lrm_bank_RTL) $(ECO_NEW_RTL))

# PATCHED TREE
# The tree is copied as it stands and patched, so that the base files never
# change. The design files of the bank and the top are rewritten to point
# into the copy, with the RTL files that the patch adds. Any file of the
# copied tree makes it again, since the B1 tree takes the hub's RTL from it.
ECO_TREE_FILES := $(shell find $(filter-out flow/%,$(ECO_TREE)) -type f 2>/dev/null) flow/lrm_bank/sources.mk

$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_TREE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow/lrm_bank
	cp -r $(filter-out flow/%,$(ECO_TREE)) $(ECO_SRC)/
	cp flow/lrm_bank/sources.mk $(ECO_SRC)/flow/lrm_bank/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	for design in designs/lrm_bank.json design.json; do \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] += sys.argv[3:]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $$design $(ECO_SRC)/$$design.eco $(ECO_NEW_RTL); \
	done
	sed -E 's#"(rtl|tb|model|doc)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/designs/lrm_bank.json.eco > $(ECO_SRC)/designs/lrm_bank_eco.json
	sed -E 's#"(rtl|tb|model|doc)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json.eco > $(ECO_SRC)/designs/lrm_top_eco.json
	rm $(ECO_SRC)/designs/lrm_bank.json.eco $(ECO_SRC)/design.json.eco
	printf 'BUILD := build\nPYTHON ?= python3\ninclude tb/sim.mk\n' > $(ECO_SRC)/Makefile
	touch $@

eco-src: $(ECO_SRC)/.patched

# The bench on the patched tree, every run as in sim-all
eco-sim-all: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim-all

eco-model-check: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-check

# The patched bench on the base RTL must fail its tie checks, or the new
# tests would not see the change.
eco-bench-fails: $(ECO_SRC)/.patched
	@mkdir -p $(BUILD)/eco_bench_fails
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/eco_bench_fails/obj -o ../Vlrm_tb \
		$(SIM_RTL) $(SIM_MODELS) $(ECO_SRC)/tb/lrm_tb.sv > $(BUILD)/eco_bench_fails/build.log 2>&1
	@if $(BUILD)/eco_bench_fails/Vlrm_tb +test=ties +period_ns=1 > $(BUILD)/eco_bench_fails/ties.log 2>&1 && \
	  $(call SIM_JUDGE,$(BUILD)/eco_bench_fails/ties.log); then \
	  echo "the patched bench passed on the base RTL"; exit 1; \
	fi
	@grep -m 4 'ERROR' $(BUILD)/eco_bench_fails/ties.log
	@echo "the patched bench fails on the base RTL, as it must"

# SYNTHESIS
# The flow's synthesis, with the modules that the patch adds kept whole
# through mapping, so that the rest maps as it did for the base.
ECO_KEEP_MODULES := $(basename $(notdir $(ECO_NEW_RTL)))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.patched $(lrm_bank_SETTINGS) eco/synth.tcl
	$(ECO_RUN) VERILOG_FILES='$(ECO_RTL)' SYNTH_SCRIPT=eco/synth.tcl ECO_KEEP_MODULES='$(ECO_KEEP_MODULES)' \
		do-yosys-canonicalize do-yosys

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

.PHONY: eco-src eco-sim-all eco-model-check eco-bench-fails eco-synth

# NETLIST CHANGE
# The changed logic is copied into the routed bank by structure and simulated
# function against the netlist that the database was built from.
ECO_LIBERTY_FILES = $(foreach kind,AO OA SIMPLE INVBUF,$(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)))

$(ECO_RESULTS)/6_0_netlist.odb: $(ECO_RESULTS)/1_2_yosys.v $(ECO_BASE)/6_final.odb $(ECO_BASE)/1_2_yosys.v eco/eco_netlist.py
	@mkdir -p $(ECO_REPORTS)
	openroad -exit -no_init -no_splash -threads $(ECO_NUM_CORES) -python eco/eco_netlist.py \
		--base $(ECO_BASE)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
		--odb $(ECO_BASE)/6_final.odb --out $@ --report $(ECO_REPORTS)/netlist.json \
		--liberty $(ECO_LIBERTY_FILES) > $(ECO_REPORTS)/netlist.log
	cat $(ECO_REPORTS)/netlist.log
	cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# PLACE AND ROUTE
# Placement and global routing, then the detailed route of the change's own
# nets
$(ECO_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/6_0_netlist.odb eco/eco_route.tcl flow/common/global_route.tcl
	ECO_CELLS=$(CURDIR)/$(ECO_REPORTS)/netlist_cells.txt ECO_NETS=$(CURDIR)/$(ECO_REPORTS)/netlist_nets.txt \
		ECO_GROWN=$(CURDIR)/$(ECO_REPORTS)/netlist_grown.txt $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route

$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_1_grt.odb eco/eco_detail_route.py
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco_detail_route.py RUN_LOG_NAME_STEM=eco_detail_route

# Vt swaps on the change's failing paths, from the routed extraction, and fill
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_2_route.odb eco/eco_extract.tcl eco/eco_timing.tcl flow/lrm_bank/func.sdc
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_RUN) do-finish do-gds

bank-eco: $(ECO_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# As for the base bank, each corner in a session of its own
$(ECO_VIEWS)/lrm_bank_slow.lib: $(ECO_RESULTS)/6_final.gds flow/common/views.tcl flow/common/views_sdc.tcl flow/lrm_bank/views.sdc
	@mkdir -p $(ECO_VIEWS)
	for corner in slow fast; do \
	  VIEWS_DIR=$(CURDIR)/$(ECO_VIEWS) VIEWS_SDC=flow/lrm_bank/views.sdc $(ECO_RUN) CORNERS=$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	done
	VIEWS_DIR=$(CURDIR)/$(ECO_VIEWS) VIEWS_SDC=flow/lrm_bank/views.sdc $(ECO_RUN) CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical > /dev/null
	VIEWS_DIR=$(CURDIR)/$(ECO_VIEWS) FUNC_SDC=flow/lrm_bank/func.sdc $(ECO_RUN) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc > /dev/null
	cd $(ECO_VIEWS) && ls -l lrm_bank.lef lrm_bank_slow.lib lrm_bank_typical.lib lrm_bank_fast.lib lrm_bank.v lrm_bank.sdc

bank-eco-views: $(ECO_VIEWS)/lrm_bank_slow.lib

# TOP GDS
# The top's own database stays the base's. Its GDS is merged again with the
# ECO bank's GDS in a variant of its own.
TOP_ECO_RESULTS := $(BUILD)/lrm_top/results/asap7/lrm_top/eco
TOP_BASE_RESULTS := $(BUILD)/lrm_top/results/asap7/lrm_top/base

$(TOP_ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(TOP_BASE_RESULTS)/6_final.odb
	@mkdir -p $(TOP_ECO_RESULTS) $(BUILD)/lrm_top/logs/asap7/lrm_top/eco
	cp $(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.def $(TOP_BASE_RESULTS)/6_final.v \
		$(TOP_BASE_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lrm_top/config.mk \
		WORK_HOME=$(CURDIR)/build/lrm_top NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco \
		'ADDITIONAL_GDS=$(ECO_RESULTS)/6_final.gds $(lrm_hub_FINAL)/6_final.gds' do-gds

top-eco-gds: $(TOP_ECO_RESULTS)/6_final.gds

# SCAN SHIFT
# Every chain of the B0 bank alone, then every chain of the frozen top with
# the B0 bank in all four places, shifted from the top's pins as in
# check-scan-shift
eco-scan-shift-bank: $(ECO_RESULTS)/6_final.odb
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(ECO_RESULTS)/6_final.odb --name lrm_bank_eco

eco-scan-shift-top: $(ECO_RESULTS)/6_final.odb
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(call FINAL,lrm_top) --name lrm_top_eco \
	  --sub lrm_bank=$(ECO_RESULTS)/6_final.odb --sub lrm_hub=$(call FINAL,lrm_hub)

eco-scan-shift: eco-scan-shift-bank eco-scan-shift-top

.PHONY: eco-scan-shift eco-scan-shift-bank eco-scan-shift-top

# SIGN-OFF
# The top's run reads the bank's report from the bank's own run folder.
ECO_BANK_SIGNOFF ?= $(BUILD)/signoff/lrm_bank_eco
ECO_TOP_SIGNOFF ?= $(BUILD)/signoff/lrm_top_eco

eco-signoff: bank-eco bank-eco-views
	signoff run signoff/lrm_bank_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_BANK_SIGNOFF)

eco-top-signoff: top-eco-gds
	signoff run signoff/lrm_top_eco.toml -j $(SIGNOFF_JOBS) -D bank_signoff=$(ECO_BANK_SIGNOFF) --out $(ECO_TOP_SIGNOFF)

.PHONY: bank-eco bank-eco-views top-eco-gds eco-signoff eco-top-signoff
