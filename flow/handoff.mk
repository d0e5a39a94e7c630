# HAND-OFF SET
# One entry a file, revision/level/name=source, with the source relative to
# the build folder. The B0 revision changes the bank alone, so its hub is the
# base hub, and B1 changes the hub of B0 alone, so its bank is the B0 bank.
# Each revision's top has a GDS of its own, merged with its partitions, and
# keeps the base top's netlist, parasitics and constraints, since the top's
# own layout is frozen.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_REVISIONS ?= base b0 b1
HANDOFF_LEVELS ?= lrm_bank lrm_hub lrm_top
HANDOFF_CORNERS := slow typical fast

# $(1) revision, $(2) level, $(3) results folder, $(4) views folder, $(5) sign-off run
handoff_partition = $(addprefix $(1)/$(2)/,$(2).gds=$(3)/6_final.gds $(2).lef=$(4)/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib=$(4)/$(2)_$(corner).lib) $(2).v=$(4)/$(2).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef=$(4)/$(2)_$(corner).spef) \
	$(2)_func.sdc=$(4)/$(2).sdc $(2)_shift.sdc=$(4)_shift/$(2).sdc $(2)_signoff.json=signoff/$(5)/report.json)

# The top's abstract and timing models are the revision's own, and its
# netlist, parasitics and constraints the base top's.
# $(1) revision, $(2) results folder, $(3) sign-off run, $(4) views folder
handoff_top = $(addprefix $(1)/lrm_top/,lrm_top.gds=$(2)/6_final.gds lrm_top.lef=$(4)/lrm_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),lrm_top_$(corner).lib=$(4)/lrm_top_$(corner).lib) lrm_top.v=lrm_top/views/lrm_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),lrm_top_$(corner).spef=lrm_top/views/lrm_top_$(corner).spef) \
	lrm_top_func.sdc=lrm_top/views/lrm_top.sdc lrm_top_shift.sdc=lrm_top/views_shift/lrm_top.sdc \
	lrm_top_signoff.json=signoff/$(3)/report.json)

HANDOFF_base_lrm_bank := $(call handoff_partition,base,lrm_bank,lrm_bank/results/asap7/lrm_bank/repair,lrm_bank/views,lrm_bank)
HANDOFF_base_lrm_hub := $(call handoff_partition,base,lrm_hub,lrm_hub/results/asap7/lrm_hub/repair,lrm_hub/views,lrm_hub)
HANDOFF_base_lrm_top := $(call handoff_top,base,lrm_top/results/asap7/lrm_top/base,lrm_top,lrm_top/views)
HANDOFF_b0_lrm_bank := $(call handoff_partition,b0,lrm_bank,lrm_bank/results/asap7/lrm_bank/eco,lrm_bank/views_eco,lrm_bank_eco)
HANDOFF_b0_lrm_hub := $(call handoff_partition,b0,lrm_hub,lrm_hub/results/asap7/lrm_hub/repair,lrm_hub/views,lrm_hub)
HANDOFF_b0_lrm_top := $(call handoff_top,b0,lrm_top/results/asap7/lrm_top/eco,lrm_top_eco,lrm_top/views_eco)
HANDOFF_b1_lrm_bank := $(call handoff_partition,b1,lrm_bank,lrm_bank/results/asap7/lrm_bank/eco,lrm_bank/views_eco,lrm_bank_eco)
HANDOFF_b1_lrm_hub := $(call handoff_partition,b1,lrm_hub,lrm_hub/results/asap7/lrm_hub/b1,lrm_hub/views_b1,lrm_hub_b1)
HANDOFF_b1_lrm_top := $(call handoff_top,b1,lrm_top/results/asap7/lrm_top/b1,lrm_top_b1,lrm_top/views_b1)

HANDOFF_ENTRIES := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_$(revision)_$(level))))

# SHIFT-MODE CONSTRAINTS
# views_sdc.tcl writes the functional set beside the views. The shift set is
# written by the same script into a folder of its own, so that it does not
# overwrite the functional one, and that folder links the slow SPEF that the
# script reads.
build/lrm_bank/views_shift/lrm_bank.sdc: build/lrm_bank/views/lrm_bank_slow.lib flow/common/views_sdc.tcl flow/lrm_bank/shift.sdc
	@mkdir -p $(dir $@)
	ln -sf $(CURDIR)/build/lrm_bank/views/lrm_bank_slow.spef $(dir $@)
	VIEWS_DIR=$(CURDIR)/$(dir $@) FUNC_SDC=flow/lrm_bank/shift.sdc $(call ORFS_RUN,lrm_bank) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift > /dev/null

build/lrm_hub/views_shift/lrm_hub.sdc: build/lrm_hub/views/lrm_hub_slow.lib flow/common/views_sdc.tcl flow/lrm_hub/shift.sdc
	@mkdir -p $(dir $@)
	ln -sf $(CURDIR)/build/lrm_hub/views/lrm_hub_slow.spef $(dir $@)
	VIEWS_DIR=$(CURDIR)/$(dir $@) FUNC_SDC=flow/lrm_hub/shift.sdc $(call ORFS_RUN,lrm_hub) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift > /dev/null

$(ECO_VIEWS)_shift/lrm_bank.sdc: $(ECO_VIEWS)/lrm_bank_slow.lib flow/common/views_sdc.tcl flow/lrm_bank/shift.sdc
	@mkdir -p $(dir $@)
	ln -sf $(CURDIR)/$(ECO_VIEWS)/lrm_bank_slow.spef $(dir $@)
	VIEWS_DIR=$(CURDIR)/$(dir $@) FUNC_SDC=flow/lrm_bank/shift.sdc $(ECO_RUN) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift > /dev/null

build/lrm_hub/views_b1_shift/lrm_hub.sdc: build/lrm_hub/views_b1/lrm_hub_slow.lib flow/common/views_sdc.tcl flow/lrm_hub/shift.sdc
	@mkdir -p $(dir $@)
	ln -sf $(CURDIR)/build/lrm_hub/views_b1/lrm_hub_slow.spef $(dir $@)
	VIEWS_DIR=$(CURDIR)/$(dir $@) FUNC_SDC=flow/lrm_hub/shift.sdc $(call ORFS_RUN,lrm_hub) FLOW_VARIANT=b1 CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift > /dev/null

# TOP CONSTRAINTS AND TYPICAL PARASITICS
# The top's views hold only its netlist and the slow and fast SPEF for flat
# timing. Its constraints are written after the tree as the partitions' are,
# and the typical SPEF by the same script as the others, in a session of its
# own with the typical views.
$(TOP_VIEWS_DIR)/lrm_top.sdc: $(TOP_VIEWS_DIR)/lrm_top_slow.spef flow/common/views_sdc.tcl flow/lrm_top/func.sdc
	VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) FUNC_SDC=flow/lrm_top/func.sdc $(TOP_RUN) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc > /dev/null

$(TOP_BUILD)/views_shift/lrm_top.sdc: $(TOP_VIEWS_DIR)/lrm_top_slow.spef flow/common/views_sdc.tcl flow/lrm_top/shift.sdc
	@mkdir -p $(dir $@)
	ln -sf $(CURDIR)/$(TOP_VIEWS_DIR)/lrm_top_slow.spef $(dir $@)
	VIEWS_DIR=$(CURDIR)/$(dir $@) FUNC_SDC=flow/lrm_top/shift.sdc $(TOP_RUN) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift > /dev/null

$(TOP_VIEWS_DIR)/lrm_top_typical.spef: $(TOP_VIEWS_DIR)/lrm_top_slow.spef flow/lrm_top/views.tcl
	VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) $(TOP_RUN) CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(call PARTITION_LIBS,typical)' run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/views.tcl RUN_LOG_NAME_STEM=views_typical > /dev/null

# TOP ABSTRACT
# The abstract of each revision's final top database, written as the
# partitions' are. The B0 database is a copy of the base's, merged with the
# B0 bank's layout only in its GDS.
TOP_ECO_VIEWS := $(TOP_BUILD)/views_eco
TOP_ABSTRACT = TOP_DATABASE=$(1) ABSTRACT_LEF=$(2) openroad -exit -no_init -no_splash -threads 1 \
	flow/lrm_top/abstract.tcl > $(dir $(2))abstract.log

$(TOP_VIEWS_DIR)/lrm_top.lef: $(TOP_RESULTS)/6_final.gds flow/lrm_top/abstract.tcl
	@mkdir -p $(dir $@)
	$(call TOP_ABSTRACT,$(TOP_RESULTS)/6_final.odb,$@)

$(TOP_ECO_VIEWS)/lrm_top.lef: $(TOP_ECO_RESULTS)/6_final.gds flow/lrm_top/abstract.tcl
	@mkdir -p $(dir $@)
	$(call TOP_ABSTRACT,$(TOP_ECO_RESULTS)/6_final.odb,$@)

TOP_B1_VIEWS := $(TOP_BUILD)/views_b1
$(TOP_B1_VIEWS)/lrm_top.lef: $(BUILD)/lrm_top/results/asap7/lrm_top/b1/6_final.gds flow/lrm_top/abstract.tcl
	@mkdir -p $(dir $@)
	$(call TOP_ABSTRACT,$(BUILD)/lrm_top/results/asap7/lrm_top/b1/6_final.odb,$@)

# TOP TIMING MODELS
# Written from the flat design: the three levels' netlists with every
# level's parasitics of the corner, one timer session a corner, the three
# side by side. The constraints are the hand-off set's functional ones
# without their input drivers, because write_timing_model adds the driver's
# delay to every arc that it writes. The session also reports the flat
# paths at the pins, and model_compare.py holds each model to them.
TOP_MODEL_THREADS ?= 1
TOP_MODEL_INPUTS := $(TOP_VIEWS_DIR)/lrm_top.sdc $(TOP_VIEWS_DIR)/lrm_top_typical.spef build/lrm_hub/views/lrm_hub_slow.lib \
	flow/lrm_top/handoff_views.tcl flow/lrm_top/sdf_derate.py scripts/flat_design.tcl

# $(1) views folder, $(2) bank views folder, $(3) corner, $(4) hub views folder
top_model_session = env STA_SCRIPT=flow/lrm_top/handoff_views.tcl FLAT_CORNER=$(3) FLAT_SDC=$(1)/model/lrm_top.sdc \
	VIEWS_DIR=$(1) MODEL_DIR=$(1)/model PYTHON=$(PYTHON) \
	FLAT_BANK_V=$(2)/lrm_bank.v FLAT_HUB_V=$(4)/lrm_hub.v FLAT_TOP_V=$(TOP_NETLIST) \
	FLAT_BANK_SPEF=$(2)/lrm_bank_$(3).spef FLAT_HUB_SPEF=$(4)/lrm_hub_$(3).spef FLAT_TOP_SPEF=$(TOP_VIEWS_DIR)/lrm_top_$(3).spef \
	sta -no_init -no_splash -threads $(TOP_MODEL_THREADS) -exit scripts/sta_run.tcl > $(1)/model/lrm_top_$(3).log 2>&1

# $(1) views folder, $(2) bank views folder, $(3) hub views folder
define top_models
	@mkdir -p $(1)/model
	grep -v '^set_driving_cell ' $(TOP_VIEWS_DIR)/lrm_top.sdc > $(1)/model/lrm_top.sdc
	@status=0; \
	( $(call top_model_session,$(1),$(2),slow,$(3)) ) & slow=$$!; \
	( $(call top_model_session,$(1),$(2),typical,$(3)) ) & typical=$$!; \
	( $(call top_model_session,$(1),$(2),fast,$(3)) ) & fast=$$!; \
	wait $$slow || status=1; wait $$typical || status=1; wait $$fast || status=1; \
	grep -h '^lrm_top_' $(1)/model/lrm_top_slow.log $(1)/model/lrm_top_typical.log $(1)/model/lrm_top_fast.log; \
	exit $$status
endef

$(TOP_VIEWS_DIR)/lrm_top_slow.lib: $(TOP_MODEL_INPUTS) build/lrm_bank/views/lrm_bank_slow.lib
	$(call top_models,$(TOP_VIEWS_DIR),build/lrm_bank/views,build/lrm_hub/views)

$(TOP_ECO_VIEWS)/lrm_top_slow.lib: $(TOP_MODEL_INPUTS) $(ECO_VIEWS)/lrm_bank_slow.lib
	$(call top_models,$(TOP_ECO_VIEWS),$(ECO_VIEWS),build/lrm_hub/views)

$(TOP_B1_VIEWS)/lrm_top_slow.lib: $(TOP_MODEL_INPUTS) $(ECO_VIEWS)/lrm_bank_slow.lib build/lrm_hub/views_b1/lrm_hub_slow.lib
	$(call top_models,$(TOP_B1_VIEWS),$(ECO_VIEWS),build/lrm_hub/views_b1)

# MODEL AGAINST FLAT TIMING
# Every corner of both revisions is compared before the verdict. The bad
# input is a model whose admit hold arc lies 6 ps from its flat path.
TOP_MODEL_COMPARE = $(PYTHON) flow/lrm_top/model_compare.py

$(TOP_VIEWS_DIR)/model/compare.txt: $(TOP_VIEWS_DIR)/lrm_top_slow.lib flow/lrm_top/model_compare.py
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  echo "base, $$corner corner"; \
	  $(TOP_MODEL_COMPARE) $(TOP_VIEWS_DIR)/lrm_top_$$corner.lib $(TOP_VIEWS_DIR)/model/lrm_top_$${corner}_flat.rpt || status=1; \
	done > $@.log; cat $@.log; [ $$status = 0 ] && mv $@.log $@

$(TOP_ECO_VIEWS)/model/compare.txt: $(TOP_ECO_VIEWS)/lrm_top_slow.lib flow/lrm_top/model_compare.py
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  echo "B0, $$corner corner"; \
	  $(TOP_MODEL_COMPARE) $(TOP_ECO_VIEWS)/lrm_top_$$corner.lib $(TOP_ECO_VIEWS)/model/lrm_top_$${corner}_flat.rpt || status=1; \
	done > $@.log; cat $@.log; [ $$status = 0 ] && mv $@.log $@

$(TOP_B1_VIEWS)/model/compare.txt: $(TOP_B1_VIEWS)/lrm_top_slow.lib flow/lrm_top/model_compare.py
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  echo "B1, $$corner corner"; \
	  $(TOP_MODEL_COMPARE) $(TOP_B1_VIEWS)/lrm_top_$$corner.lib $(TOP_B1_VIEWS)/model/lrm_top_$${corner}_flat.rpt || status=1; \
	done > $@.log; cat $@.log; [ $$status = 0 ] && mv $@.log $@

TOP_MODEL_CHECKS := $(TOP_VIEWS_DIR)/model/compare.txt $(TOP_ECO_VIEWS)/model/compare.txt $(TOP_B1_VIEWS)/model/compare.txt

top-handoff-views: $(TOP_VIEWS_DIR)/lrm_top.lef $(TOP_ECO_VIEWS)/lrm_top.lef $(TOP_B1_VIEWS)/lrm_top.lef $(TOP_MODEL_CHECKS)

check-top-model:
	@rm -f $(TOP_MODEL_CHECKS)
	@status=0; for check in $(TOP_MODEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-top-model-fails:
	$(call expect_exit,1,top_model_skewed,$(TOP_MODEL_COMPARE) tests/cases/top_model_skewed.lib tests/cases/top_model_skewed_flat.rpt)

HANDOFF_VIEWS := build/lrm_bank/views_shift/lrm_bank.sdc build/lrm_hub/views_shift/lrm_hub.sdc \
	$(ECO_VIEWS)_shift/lrm_bank.sdc build/lrm_hub/views_b1_shift/lrm_hub.sdc $(TOP_VIEWS_DIR)/lrm_top.sdc \
	$(TOP_BUILD)/views_shift/lrm_top.sdc $(TOP_VIEWS_DIR)/lrm_top_typical.spef $(TOP_VIEWS_DIR)/lrm_top.lef \
	$(TOP_ECO_VIEWS)/lrm_top.lef $(TOP_B1_VIEWS)/lrm_top.lef \
	$(TOP_VIEWS_DIR)/lrm_top_slow.lib $(TOP_ECO_VIEWS)/lrm_top_slow.lib $(TOP_B1_VIEWS)/lrm_top_slow.lib

# SIGN-OFF REPORTS
# A report goes with the views whatever its verdict, which the collection
# lists. Exit 1 is a failing verdict with its report written. Any other exit
# is a run that could not judge, and stops the hand-off.
define handoff_signoff
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1); status=$$?; \
	  if [ $$status -gt 1 ] || [ ! -f $(BUILD)/signoff/$(1)/report.json ]; then \
	    echo "handoff: signoff run of $(1) exited $$status without a report"; exit 1; \
	  fi
endef

$(BUILD)/signoff/lrm_bank/report.json: $(lrm_bank_FINAL)/6_final.gds
	$(call handoff_signoff,lrm_bank)

$(BUILD)/signoff/lrm_hub/report.json: $(lrm_hub_FINAL)/6_final.gds
	$(call handoff_signoff,lrm_hub)

$(BUILD)/signoff/lrm_top/report.json: $(TOP_RESULTS)/6_final.gds build/lrm_bank/views/lrm_bank_slow.lib \
		build/lrm_hub/views/lrm_hub_slow.lib $(BUILD)/signoff/lrm_bank/report.json $(BUILD)/signoff/lrm_hub/report.json
	$(call handoff_signoff,lrm_top)

$(BUILD)/signoff/lrm_bank_eco/report.json: $(ECO_RESULTS)/6_final.gds
	$(call handoff_signoff,lrm_bank_eco)

$(BUILD)/signoff/lrm_top_eco/report.json: $(TOP_ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/lrm_bank_slow.lib \
		$(BUILD)/signoff/lrm_bank_eco/report.json $(BUILD)/signoff/lrm_hub/report.json
	$(call handoff_signoff,lrm_top_eco)

$(BUILD)/signoff/lrm_hub_b1/report.json: $(BUILD)/lrm_hub/results/asap7/lrm_hub/b1/6_final.gds
	$(call handoff_signoff,lrm_hub_b1)

$(BUILD)/signoff/lrm_top_b1/report.json: $(BUILD)/lrm_top/results/asap7/lrm_top/b1/6_final.gds $(ECO_VIEWS)/lrm_bank_slow.lib \
		build/lrm_hub/views_b1/lrm_hub_slow.lib $(BUILD)/signoff/lrm_bank_eco/report.json $(BUILD)/signoff/lrm_hub_b1/report.json
	$(call handoff_signoff,lrm_top_b1)

HANDOFF_REPORTS := $(foreach run,lrm_bank lrm_hub lrm_top lrm_bank_eco lrm_top_eco lrm_hub_b1 lrm_top_b1,$(BUILD)/signoff/$(run)/report.json)

# HAND-OFF
handoff: bank-final bank-views hub-final hub-views top-gds top-views bank-eco bank-eco-views top-eco-gds \
		hub-b1 hub-b1-views top-b1-gds \
		$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	$(MAKE) --no-print-directory handoff-collect

# COLLECTION
# Reads HANDOFF_SOURCE only and builds nothing. The output folder is emptied
# first, so a failed collection leaves no set behind. Every missing file is
# named before the target fails, and each level's report must list the
# hash of exactly the GDS that is handed off with it.
HANDOFF_JUDGED = import json, sys; report = json.load(open(sys.argv[1])); \
	print(report["verdict"], report["inputs"].get(sys.argv[2], "none"))

handoff-collect:
	@rm -rf $(HANDOFF_DIR)
	@missing=0; \
	for entry in $(HANDOFF_ENTRIES); do \
	  if [ ! -f $(HANDOFF_SOURCE)/$${entry#*=} ]; then \
	    echo "handoff: missing $(HANDOFF_SOURCE)/$${entry#*=} for $${entry%%=*}"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	echo "handoff: $$missing of $(words $(HANDOFF_ENTRIES)) files missing in $(HANDOFF_SOURCE)"; \
	if [ $$missing -gt 0 ]; then echo "handoff: nothing collected"; exit 1; fi
	@mkdir -p $(HANDOFF_DIR)
	@for entry in $(HANDOFF_ENTRIES); do \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $${entry%%=*}) && \
	  cp $(HANDOFF_SOURCE)/$${entry#*=} $(HANDOFF_DIR)/$${entry%%=*} || { rm -rf $(HANDOFF_DIR); exit 1; }; \
	  echo "$${entry%%=*} $(HANDOFF_SOURCE)/$${entry#*=}" >> $(HANDOFF_DIR)/SOURCES.txt; \
	done
	@mismatch=0; \
	for entry in $(HANDOFF_ENTRIES); do \
	  case $${entry%%=*} in *.gds) ;; *) continue ;; esac; \
	  folder=$$(dirname $${entry%%=*}); level=$$(basename $$folder); \
	  judged=$$($(PYTHON) -c '$(HANDOFF_JUDGED)' $(HANDOFF_DIR)/$$folder/$${level}_signoff.json build/$${entry#*=}) \
	    || { rm -rf $(HANDOFF_DIR); exit 1; }; \
	  actual=$$(sha256sum < $(HANDOFF_DIR)/$$folder/$$level.gds | cut -d ' ' -f 1); \
	  if [ "$${judged#* }" != "$$actual" ]; then \
	    echo "handoff: the report in $$folder judged another GDS than build/$${entry#*=}"; mismatch=$$((mismatch + 1)); \
	  fi; \
	  echo "$$folder $${judged%% *}" >> $(HANDOFF_DIR)/VERDICTS.txt; \
	done; \
	if [ $$mismatch -gt 0 ]; then echo "handoff: $$mismatch reports do not match their GDS"; rm -rf $(HANDOFF_DIR); exit 1; fi
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.txt -printf '%P\n' | sort | xargs sha256sum > MANIFEST.txt
	@sed 's/^/handoff: sign-off verdict /' $(HANDOFF_DIR)/VERDICTS.txt
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.txt) files listed in $(HANDOFF_DIR)/MANIFEST.txt"

# BAD INPUTS
# An empty build folder must fail with every file named and nothing left in
# the output folder, and a complete set of stand-in files must fail at every
# level on reports that list no GDS of theirs. Each collection runs in a
# make of its own, which exits 2 when a recipe fails.
HANDOFF_CASES := $(BUILD)/handoff_cases
HANDOFF_CASE = $(MAKE) --no-print-directory handoff-collect HANDOFF_SOURCE=$(HANDOFF_CASES)/$(1) HANDOFF_DIR=$(HANDOFF_CASES)/$(1)_out

handoff-fails:
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/empty
	$(call expect_exit,2,handoff_empty,$(call HANDOFF_CASE,empty))
	@named=$$(grep -c '^handoff: missing ' $(CHECKS_DIR)/handoff_empty.log); \
	if [ $$named -ne $(words $(HANDOFF_ENTRIES)) ] || [ -e $(HANDOFF_CASES)/empty_out ]; then \
	  echo "handoff_empty: $$named of $(words $(HANDOFF_ENTRIES)) files named"; exit 1; \
	fi
	@for entry in $(HANDOFF_ENTRIES); do \
	  mkdir -p $$(dirname $(HANDOFF_CASES)/stand_in/$${entry#*=}); \
	  case $$entry in \
	    *.json=*) echo '{"verdict": "PASS", "inputs": {}}' > $(HANDOFF_CASES)/stand_in/$${entry#*=} ;; \
	    *) echo "$${entry%%=*}" > $(HANDOFF_CASES)/stand_in/$${entry#*=} ;; \
	  esac; \
	done
	$(call expect_exit,2,handoff_other_gds,$(call HANDOFF_CASE,stand_in))
	@named=$$(grep -c '^handoff: the report in .* judged another GDS' $(CHECKS_DIR)/handoff_other_gds.log); \
	levels=$$(( $(words $(HANDOFF_REVISIONS)) * $(words $(HANDOFF_LEVELS)) )); \
	if [ $$named -ne $$levels ] || [ -e $(HANDOFF_CASES)/stand_in_out ]; then \
	  echo "handoff_other_gds: $$named of $$levels reports rejected"; exit 1; \
	fi

.PHONY: handoff handoff-collect handoff-fails top-handoff-views check-top-model check-top-model-fails
