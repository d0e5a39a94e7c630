# B1 change in layout: spare AND gates put the registered release link-up
# into the timer's compare and count enable of the routed base hub, as a
# flow variant of its own (results/asap7/lrm_hub/b1). Only wires and vias
# change.

B1_BASE := $(lrm_hub_FINAL)
B1_RESULTS := build/lrm_hub/results/asap7/lrm_hub/b1
B1_REPORTS := build/lrm_hub/reports/asap7/lrm_hub/b1
B1_LOGS := build/lrm_hub/logs/asap7/lrm_hub/b1
B1_VIEWS := build/lrm_hub/views_b1
B1_RUN = $(call ORFS_RUN,lrm_hub) FLOW_VARIANT=b1
B1_RTL = $(addprefix $(B1_SRC)/,$(lrm_hub_RTL))
B1_LIBERTY_FILES = $(foreach kind,AO OA SIMPLE INVBUF,$(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz))) \
	$(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))

# SYNTHESIS
# The patched RTL through the hub's own synthesis, for the equivalence check
build/lrm_hub/stamps/b1_synth: $(B1_SRC)/.patched FORCE
	$(call content_stamp,$(B1_RTL) $(lrm_hub_SETTINGS) flow/common/synth.tcl)

$(B1_RESULTS)/1_2_yosys.v: build/lrm_hub/stamps/b1_synth
	$(B1_RUN) VERILOG_FILES='$(B1_RTL)' do-yosys-canonicalize do-yosys

# RECONNECTION
# The spares take their new pins in the routed base hub, which the script
# checks first: it stops on a spare that is not free and on a link-up net
# whose Liberty functions do not give the registered link-up.
build/lrm_hub/stamps/b1_connect: $(B1_BASE)/6_final.gds FORCE
	$(call content_stamp,$(B1_BASE)/6_final.odb $(B1_BASE)/6_final.sdc eco/b1_connect.py)

$(B1_RESULTS)/5_1_connect.odb: build/lrm_hub/stamps/b1_connect
	@mkdir -p $(B1_RESULTS) $(B1_REPORTS) $(B1_LOGS)
	openroad -exit -no_init -no_splash -python eco/b1_connect.py --odb $(B1_BASE)/6_final.odb --out $@ \
		--report $(B1_REPORTS)/connect.json --nets $(B1_REPORTS)/connect_nets.txt --through $(B1_REPORTS)/through.txt \
		--liberty $(B1_LIBERTY_FILES) > $(B1_LOGS)/5_1_connect.log 2>&1 || { cat $(B1_LOGS)/5_1_connect.log; exit 1; }
	cat $(B1_LOGS)/5_1_connect.log

# ROUTING
# The changed nets are routed again, with their neighbours where the
# router needs it, then the stock finishing steps and the GDS
build/lrm_hub/stamps/b1_route: $(B1_RESULTS)/5_1_connect.odb FORCE
	$(call content_stamp,$(B1_RESULTS)/5_1_connect.odb $(lrm_hub_SETTINGS) eco/b1_route.tcl flow/common/global_route.tcl)

$(B1_RESULTS)/5_route.odb: build/lrm_hub/stamps/b1_route
	B1_NETS=$(CURDIR)/$(B1_REPORTS)/connect_nets.txt $(B1_RUN) run RUN_SCRIPT=$(CURDIR)/eco/b1_route.tcl \
		RUN_LOG_NAME_STEM=5_2_b1_route > /dev/null
	grep '^B1:' $(B1_LOGS)/5_2_b1_route.log
	cp $(B1_BASE)/6_final.sdc $(B1_RESULTS)/5_route.sdc

$(B1_RESULTS)/6_final.gds: $(B1_RESULTS)/5_route.odb
	$(B1_RUN) do-finish do-gds

# TIMING OF THE CHANGED PATHS
# The flow's extraction of the base and of the B1 hub, each read at both
# corners against the functional constraints
$(B1_REPORTS)/timing_b1.txt: $(B1_RESULTS)/6_final.gds eco/b1_timing.tcl flow/lrm_hub/func.sdc
	for stage in base b1; do \
	  if [ $$stage = base ]; then odb=$(B1_BASE)/6_final.odb; spef=$(B1_BASE)/6_final.spef; \
	  else odb=$(B1_RESULTS)/6_final.odb; spef=$(B1_RESULTS)/6_final.spef; fi; \
	  TIMING_ODB=$(CURDIR)/$$odb TIMING_SPEF=$(CURDIR)/$$spef TIMING_STAGE=$$stage \
	    TIMING_NETS=$(CURDIR)/$(B1_REPORTS)/through.txt TIMING_REPORT=$(CURDIR)/$(B1_REPORTS)/timing_$$stage.txt \
	    $(B1_RUN) run RUN_SCRIPT=$(CURDIR)/eco/b1_timing.tcl RUN_LOG_NAME_STEM=timing_$$stage > /dev/null || exit 1; \
	done
	cat $(B1_REPORTS)/timing_base.txt $@

hub-b1: $(B1_RESULTS)/6_final.gds $(B1_RESULTS)/1_2_yosys.v $(B1_REPORTS)/timing_b1.txt

# HAND-OFF VIEWS
# As for the base hub, each corner in a session of its own
$(B1_VIEWS)/lrm_hub_slow.lib: $(B1_RESULTS)/6_final.gds flow/common/views.tcl flow/common/views_sdc.tcl flow/lrm_hub/views.sdc
	@mkdir -p $(B1_VIEWS)
	for corner in slow fast; do \
	  VIEWS_DIR=$(CURDIR)/$(B1_VIEWS) VIEWS_SDC=flow/lrm_hub/views.sdc $(B1_RUN) CORNERS=$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	done
	VIEWS_DIR=$(CURDIR)/$(B1_VIEWS) VIEWS_SDC=flow/lrm_hub/views.sdc $(B1_RUN) CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical > /dev/null
	VIEWS_DIR=$(CURDIR)/$(B1_VIEWS) FUNC_SDC=flow/lrm_hub/func.sdc $(B1_RUN) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc > /dev/null
	cd $(B1_VIEWS) && ls -l lrm_hub.lef lrm_hub_slow.lib lrm_hub_typical.lib lrm_hub_fast.lib lrm_hub.v lrm_hub.sdc

hub-b1-views: $(B1_VIEWS)/lrm_hub_slow.lib

# TOP GDS
# The B1 top is the B0 top with the B1 hub: the top's own database stays
# the base's, merged again with the B0 bank's and the B1 hub's GDS in a
# variant of its own.
TOP_B1_RESULTS := $(BUILD)/lrm_top/results/asap7/lrm_top/b1

$(TOP_B1_RESULTS)/6_final.gds: $(B1_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(TOP_BASE_RESULTS)/6_final.odb
	@mkdir -p $(TOP_B1_RESULTS) $(BUILD)/lrm_top/logs/asap7/lrm_top/b1
	cp $(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.def $(TOP_BASE_RESULTS)/6_final.v \
		$(TOP_BASE_RESULTS)/6_final.sdc $(TOP_B1_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lrm_top/config.mk \
		WORK_HOME=$(CURDIR)/build/lrm_top NUM_CORES=$(NUM_CORES) FLOW_VARIANT=b1 \
		'ADDITIONAL_GDS=$(ECO_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.gds' do-gds

top-b1-gds: $(TOP_B1_RESULTS)/6_final.gds

# BAD INPUT
# The reconnection on a hub whose first planned spare an earlier fix has
# taken must stop before it changes anything.
B1_FAILS := build/lrm_hub/b1_fails

hub-b1-fails: $(B1_BASE)/6_final.gds
	@mkdir -p $(B1_FAILS)
	openroad -exit -no_init -no_splash -python tests/cases/b1_spare_taken.py $(B1_BASE)/6_final.odb \
		$(B1_FAILS)/spare_taken.odb > $(B1_FAILS)/case.log
	@if openroad -exit -no_init -no_splash -python eco/b1_connect.py --odb $(B1_FAILS)/spare_taken.odb \
	    --out $(B1_FAILS)/connect.odb --report $(B1_FAILS)/connect.json --nets $(B1_FAILS)/connect_nets.txt \
	    --through $(B1_FAILS)/through.txt --liberty $(B1_LIBERTY_FILES) > $(B1_FAILS)/connect.log 2>&1; then \
	  echo "b1_connect.py went on with a taken spare"; exit 1; \
	fi
	@cat $(B1_FAILS)/case.log
	@grep '^B1: spare .* is taken' $(B1_FAILS)/connect.log
	@test ! -e $(B1_FAILS)/connect.odb
	@echo "b1_spare_taken: the reconnection stops, as it must"

# SCAN SHIFT
# Every chain of the B1 hub, as in check-scan-shift, then every chain of the
# frozen top with the B0 bank and the B1 hub in place
b1-scan-shift: $(B1_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(B1_RESULTS)/6_final.odb --name lrm_hub_b1
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(call FINAL,lrm_top) --name lrm_top_b1 \
	  --sub lrm_bank=$(ECO_RESULTS)/6_final.odb --sub lrm_hub=$(B1_RESULTS)/6_final.odb

# SIGN-OFF
B1_HUB_SIGNOFF ?= $(BUILD)/signoff/lrm_hub_b1
B1_TOP_SIGNOFF ?= $(BUILD)/signoff/lrm_top_b1

b1-signoff: hub-b1 hub-b1-views
	signoff run signoff/lrm_hub_b1.toml -j $(SIGNOFF_JOBS) --out $(B1_HUB_SIGNOFF)

b1-top-signoff: top-b1-gds
	signoff run signoff/lrm_top_b1.toml -j $(SIGNOFF_JOBS) -D bank_signoff=$(ECO_BANK_SIGNOFF) \
		-D hub_signoff=$(B1_HUB_SIGNOFF) --out $(B1_TOP_SIGNOFF)

.PHONY: hub-b1 hub-b1-views top-b1-gds hub-b1-fails b1-scan-shift b1-signoff b1-top-signoff
