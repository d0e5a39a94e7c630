# Hardened partitions through ORFS, from synthesis to the hand-off views.
# Each stage writes its databases under build/<partition>/ and reruns only
# when the content of its inputs changes.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PARTITION_CELLS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS = build/$(1)/results/asap7/$(1)/base
ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PARTITION_CELLS_DONT_USE)'

# Rewrites the stamp only when the hashes of the inputs change, so that
# make reruns a stage on content and not on file times. Each make writes its
# own temporary file, since the full sign-off checks the partitions' stages
# from two makes at once (the top's and the B0 bank's).
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) | sed 's#  .*/build/#  build/#'; echo '$(PARTITION_CELLS_DONT_USE)'; } > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "stage inputs changed: $@"; fi
endef

FLOORPLAN_SCRIPTS := flow/floorplan.py flow/common/scan_swap.tcl flow/common/pdn.tcl
PLACE_SCRIPTS := flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/parasitics.tcl flow/common/spares.tcl
CTS_SCRIPTS := flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/parasitics.tcl
REPORT_SCRIPTS := flow/common/report_timing.tcl flow/check_floorplan.py
OPENROAD_PYTHON := openroad -exit -no_init -no_splash -python
UNMATCHED := WARNING STA-0(36[0-9]|473)

# Reads one constraint set on a database in a session of its own. A fourth
# argument skips check_setup and keeps the check for names.
define check_sdc
	STAGE_ODB=$(CURDIR)/$(2) CHECK_SDC=$(3) CHECK_SETUP=$(if $(4),0,1) $(call ORFS_RUN,$(1)) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_$(notdir $(basename $(3)))
	! grep -E '$(UNMATCHED)' build/$(1)/logs/asap7/$(1)/base/check_$(notdir $(basename $(3))).log
endef

# Timing of a database against one constraint set. The fifth argument
# names the parasitics (placement, global_routing or a SPEF), a sixth one
# reads the constraints against a built clock tree.
define report_timing
	STAGE_ODB=$(CURDIR)/$(2) REPORT_SDC=$(3) REPORT_FILE=$(CURDIR)/$(4) REPORT_PARASITICS=$(5) CLOCK_TREE=$(if $(6),1,0) \
		$(call ORFS_RUN,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
		RUN_LOG_NAME_STEM=report_$(notdir $(basename $(4))) > /dev/null
	cat $(4)
endef

# Hand-off views, each corner in a session of its own. A second argument
# names the flow variant that holds the final database.
define write_views
	@mkdir -p build/$(1)/views
	VIEWS_DIR=$(CURDIR)/build/$(1)/views VIEWS_SDC=flow/$(1)/views.sdc $(call ORFS_RUN,$(1)) FLOW_VARIANT=$(or $(2),base) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow > /dev/null
	VIEWS_DIR=$(CURDIR)/build/$(1)/views VIEWS_SDC=flow/$(1)/views.sdc $(call ORFS_RUN,$(1)) FLOW_VARIANT=$(or $(2),base) CORNERS=fast run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast > /dev/null
	VIEWS_DIR=$(CURDIR)/build/$(1)/views VIEWS_SDC=flow/$(1)/views.sdc $(call ORFS_RUN,$(1)) FLOW_VARIANT=$(or $(2),base) CORNERS=typical \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical > /dev/null
	VIEWS_DIR=$(CURDIR)/build/$(1)/views FUNC_SDC=flow/$(1)/func.sdc $(call ORFS_RUN,$(1)) FLOW_VARIANT=$(or $(2),base) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc > /dev/null
	cd build/$(1)/views && ls -l $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v $(1).sdc $(1)_slow.spef $(1)_fast.spef
endef

include flow/lrm_bank/sources.mk flow/lrm_hub/sources.mk

# The bank's hand-off comes from the stage on the routed database, in a flow
# variant of its own (below).
BANK_REPAIR := build/lrm_bank/results/asap7/lrm_bank/repair
lrm_bank_VARIANT := repair
lrm_bank_FINAL := $(BANK_REPAIR)
HUB_REPAIR := build/lrm_hub/results/asap7/lrm_hub/repair
lrm_hub_VARIANT := repair
lrm_hub_FINAL := $(HUB_REPAIR)

define partition_rules
$(1)_RESULTS := $(call ORFS_RESULTS,$(1))
$(1)_SETTINGS := flow/$(1)/config.mk flow/$(1)/sources.mk flow/common/settings.mk $(wildcard flow/$(1)/*.sdc) $(wildcard flow/$(1)/fastroute.tcl)
# The partitions' own hooks, each stage stamped on the hooks that it and the
# stages before it run: placement (both partitions) and the parasitics, then
# the tree, then routing (the hub). A change to a tree or routing hook does
# not place again.
$(1)_PLACE_HOOKS := $(wildcard flow/$(1)/global_place*.tcl) $(if $(filter lrm_hub,$(1)),$(wildcard flow/lrm_hub/parasitics.tcl))
$(1)_CTS_HOOKS := $$($(1)_PLACE_HOOKS) $(if $(filter lrm_hub,$(1)),$(wildcard flow/lrm_hub/cts_*.tcl))
$(1)_ROUTE_HOOKS := $$($(1)_CTS_HOOKS) $(if $(filter lrm_hub,$(1)),$(wildcard flow/lrm_hub/global_route*.tcl flow/lrm_hub/detail_route*.tcl))

build/$(1)/stamps/synth: FORCE
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SETTINGS) flow/common/synth.tcl)

$$($(1)_RESULTS)/1_synth.odb: build/$(1)/stamps/synth
	$(call ORFS_RUN,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/common/cell_report.py build/$(1) | tee build/$(1)/synth_cells.txt

build/$(1)/stamps/plan: $$($(1)_RESULTS)/1_synth.odb FORCE
	$$(call content_stamp,$$< flow/floorplan.py flow/$(1)/floorplan.toml $(if $(filter lrm_hub,$(1)),flow/partitions.json))

build/$(1)/plan/outline.mk: build/$(1)/stamps/plan
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) -python flow/floorplan.py \
		plan --partition $(1) --odb $$($(1)_RESULTS)/1_synth.odb --out build/$(1)/plan

build/$(1)/stamps/floorplan: build/$(1)/plan/outline.mk FORCE
	$$(call content_stamp,$$($(1)_RESULTS)/1_synth.odb $$(wildcard build/$(1)/plan/*) $$($(1)_SETTINGS) $(FLOORPLAN_SCRIPTS))

$$($(1)_RESULTS)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$(call ORFS_RUN,$(1)) do-floorplan

build/$(1)/stamps/global_place: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) $(PLACE_SCRIPTS) $$($(1)_PLACE_HOOKS))

$$($(1)_RESULTS)/3_3_place_gp.odb: build/$(1)/stamps/global_place
	$(call ORFS_RUN,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

build/$(1)/stamps/detail_place: $$($(1)_RESULTS)/3_3_place_gp.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) $(PLACE_SCRIPTS) $$($(1)_PLACE_HOOKS))

$$($(1)_RESULTS)/3_place.odb: build/$(1)/stamps/detail_place
	$(call ORFS_RUN,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

build/$(1)/reports/place_flow.rpt: $$($(1)_RESULTS)/3_place.odb $(REPORT_SCRIPTS)
	@mkdir -p $$(dir $$@)
	$$(call report_timing,$(1),$$<,flow/$(1)/flow.sdc,$$@,placement)
	$$(call report_timing,$(1),$$<,flow/$(1)/func.sdc,build/$(1)/reports/place_func.rpt,placement)
	$(OPENROAD_PYTHON) flow/check_floorplan.py --partition $(1) --build build/$(1) --stage place

build/$(1)/stamps/cts: $$($(1)_RESULTS)/3_place.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) $(CTS_SCRIPTS) $$($(1)_CTS_HOOKS))

$$($(1)_RESULTS)/4_cts.odb: build/$(1)/stamps/cts
	$(call ORFS_RUN,$(1)) do-cts

build/$(1)/reports/cts_flow.rpt: $$($(1)_RESULTS)/4_cts.odb $(REPORT_SCRIPTS)
	$$(call report_timing,$(1),$$<,flow/$(1)/flow.sdc,$$@,placement,tree)
	$$(call report_timing,$(1),$$<,flow/$(1)/func.sdc,build/$(1)/reports/cts_func.rpt,placement,tree)

build/$(1)/stamps/route: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call content_stamp,$$< $$($(1)_SETTINGS) flow/common/global_route.tcl $$($(1)_ROUTE_HOOKS))

$$($(1)_RESULTS)/5_route.odb: build/$(1)/stamps/route
	$(call ORFS_RUN,$(1)) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(if $(wildcard flow/$(1)/global_route_pre.tcl),flow/$(1)/global_route_pre.tcl,flow/common/global_route.tcl) do-5_1_grt
	$$(call report_timing,$(1),$$($(1)_RESULTS)/5_1_grt.odb,flow/$(1)/flow.sdc,build/$(1)/reports/grt_flow.rpt,global_routing,tree)
	$$(call report_timing,$(1),$$($(1)_RESULTS)/5_1_grt.odb,flow/$(1)/func.sdc,build/$(1)/reports/grt_func.rpt,global_routing,tree)
	$(call ORFS_RUN,$(1)) $(if $(wildcard flow/$(1)/detail_route_post.tcl),POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/$(1)/detail_route_post.tcl) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	$(call ORFS_RUN,$(1)) do-finish do-gds

build/$(1)/reports/final_flow.rpt: $$($(1)_RESULTS)/6_final.gds $(REPORT_SCRIPTS)
	$$(call report_timing,$(1),$$($(1)_RESULTS)/6_final.odb,flow/$(1)/flow.sdc,$$@,$$($(1)_RESULTS)/6_final.spef,tree)
	$$(call report_timing,$(1),$$($(1)_RESULTS)/6_final.odb,flow/$(1)/func.sdc,build/$(1)/reports/final_func.rpt,$$($(1)_RESULTS)/6_final.spef,tree)

build/$(1)/views/$(1)_slow.lib: $$(or $$($(1)_FINAL),$$($(1)_RESULTS))/6_final.gds flow/common/views.tcl flow/common/views_sdc.tcl flow/$(1)/views.sdc
	$$(call write_views,$(1),$$($(1)_VARIANT))

endef

$(foreach partition,lrm_bank lrm_hub,$(eval $(call partition_rules,$(partition))))

# REPAIR ON THE ROUTED BANK
# The last misses of the routed bank are mended against its extraction by
# two ECO stages, each in a flow variant of its own. The first gives the
# registers at the far end of long clock leaves a buffer of their own and
# routes those nets again. The second works on the first one's extraction:
# cells of failing paths change Vt or drive, hold buffers go in where the
# fast corner misses, and a session of its own routes only the nets of
# resized and new cells. The stock finishing steps run on each variant.
BANK_LEAVES := build/lrm_bank/results/asap7/lrm_bank/leaves
LEAVES_NETS := build/lrm_bank/reports/leaves_nets.txt
REPAIR_NETS := build/lrm_bank/reports/repair_nets.txt

build/lrm_bank/stamps/leaves: $(lrm_bank_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$(lrm_bank_RESULTS)/6_final.odb $(lrm_bank_RESULTS)/6_final.spef $(lrm_bank_SETTINGS) \
		flow/lrm_bank/clock_leaves.tcl flow/lrm_bank/repair_route.tcl flow/common/global_route.tcl)

$(BANK_LEAVES)/5_4_repair.odb: build/lrm_bank/stamps/leaves
	@mkdir -p $(BANK_LEAVES)
	cp $(lrm_bank_RESULTS)/1_2_yosys.v $(BANK_LEAVES)/1_2_yosys.v
	REPAIR_ODB=$(CURDIR)/$(lrm_bank_RESULTS)/6_final.odb REPAIR_SPEF=$(CURDIR)/$(lrm_bank_RESULTS)/6_final.spef \
		REPAIR_NETS=$(CURDIR)/$(LEAVES_NETS) $(call ORFS_RUN,lrm_bank) FLOW_VARIANT=leaves run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_bank/clock_leaves.tcl RUN_LOG_NAME_STEM=5_4_leaves > /dev/null
	grep '^ECO:' build/lrm_bank/logs/asap7/lrm_bank/leaves/5_4_leaves.log

$(BANK_LEAVES)/5_route.odb: $(BANK_LEAVES)/5_4_repair.odb
	REPAIR_NETS=$(CURDIR)/$(LEAVES_NETS) REPAIR_SDC=$(CURDIR)/$(lrm_bank_RESULTS)/6_final.sdc REPAIR_ROUTE_FULL_ROUND=1 \
		$(call ORFS_RUN,lrm_bank) FLOW_VARIANT=leaves run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_bank/repair_route.tcl RUN_LOG_NAME_STEM=5_5_leaves_route > /dev/null

$(BANK_LEAVES)/6_final.odb: $(BANK_LEAVES)/5_route.odb
	$(call ORFS_RUN,lrm_bank) FLOW_VARIANT=leaves do-finish

build/lrm_bank/stamps/repair: $(BANK_LEAVES)/6_final.odb FORCE
	$(call content_stamp,$(BANK_LEAVES)/6_final.odb $(BANK_LEAVES)/6_final.spef $(lrm_bank_SETTINGS) \
		flow/lrm_bank/repair.tcl flow/lrm_bank/repair_route.tcl flow/common/global_route.tcl)

# The variant keeps the synthesis netlist beside its database, so that the
# B0 change can take the variant as its base.
$(BANK_REPAIR)/5_4_repair.odb: build/lrm_bank/stamps/repair
	@mkdir -p $(BANK_REPAIR)
	cp $(lrm_bank_RESULTS)/1_2_yosys.v $(BANK_REPAIR)/1_2_yosys.v
	REPAIR_ODB=$(CURDIR)/$(BANK_LEAVES)/6_final.odb REPAIR_SPEF=$(CURDIR)/$(BANK_LEAVES)/6_final.spef \
		REPAIR_NETS=$(CURDIR)/$(REPAIR_NETS) $(call ORFS_RUN,lrm_bank) FLOW_VARIANT=repair run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_bank/repair.tcl RUN_LOG_NAME_STEM=5_4_repair > /dev/null
	grep '^ECO:\|^Routed:\|^Repaired:' build/lrm_bank/logs/asap7/lrm_bank/repair/5_4_repair.log

$(BANK_REPAIR)/5_route.odb: $(BANK_REPAIR)/5_4_repair.odb
	REPAIR_NETS=$(CURDIR)/$(REPAIR_NETS) REPAIR_SDC=$(CURDIR)/$(lrm_bank_RESULTS)/6_final.sdc \
		$(call ORFS_RUN,lrm_bank) FLOW_VARIANT=repair run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_bank/repair_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route > /dev/null

$(BANK_REPAIR)/6_final.gds: $(BANK_REPAIR)/5_route.odb
	$(call ORFS_RUN,lrm_bank) FLOW_VARIANT=repair do-finish do-gds

build/lrm_bank/reports/repair_flow.rpt: $(BANK_REPAIR)/6_final.gds $(REPORT_SCRIPTS)
	$(call report_timing,lrm_bank,$(BANK_REPAIR)/6_final.odb,flow/lrm_bank/flow.sdc,$@,$(BANK_REPAIR)/6_final.spef,tree)
	$(call report_timing,lrm_bank,$(BANK_REPAIR)/6_final.odb,flow/lrm_bank/func.sdc,build/lrm_bank/reports/repair_func.rpt,$(BANK_REPAIR)/6_final.spef,tree)

# REPAIR ON THE ROUTED HUB
# Setup misses of the routed hub are mended against its extraction in a
# flow variant of its own: Vt swaps first, which keep every wire, then the
# next larger drive, whose nets the bank's routing step takes again.
HUB_REPAIR_NETS := build/lrm_hub/reports/repair_nets.txt

build/lrm_hub/stamps/repair: $(lrm_hub_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$(lrm_hub_RESULTS)/6_final.odb $(lrm_hub_RESULTS)/6_final.spef $(lrm_hub_SETTINGS) \
		flow/lrm_hub/repair.tcl flow/lrm_bank/repair_route.tcl flow/common/global_route.tcl)

$(HUB_REPAIR)/5_4_repair.odb: build/lrm_hub/stamps/repair
	@mkdir -p $(HUB_REPAIR)
	REPAIR_ODB=$(CURDIR)/$(lrm_hub_RESULTS)/6_final.odb REPAIR_SPEF=$(CURDIR)/$(lrm_hub_RESULTS)/6_final.spef \
		REPAIR_NETS=$(CURDIR)/$(HUB_REPAIR_NETS) $(call ORFS_RUN,lrm_hub) FLOW_VARIANT=repair run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_hub/repair.tcl RUN_LOG_NAME_STEM=5_4_repair > /dev/null
	grep '^ECO:\|^Routed:\|^Repaired:\|^Left:' build/lrm_hub/logs/asap7/lrm_hub/repair/5_4_repair.log

$(HUB_REPAIR)/5_route.odb: $(HUB_REPAIR)/5_4_repair.odb
	REPAIR_NETS=$(CURDIR)/$(HUB_REPAIR_NETS) REPAIR_SDC=$(CURDIR)/$(lrm_hub_RESULTS)/6_final.sdc \
		$(call ORFS_RUN,lrm_hub) FLOW_VARIANT=repair run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_bank/repair_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route > /dev/null

$(HUB_REPAIR)/6_final.gds: $(HUB_REPAIR)/5_route.odb
	$(call ORFS_RUN,lrm_hub) FLOW_VARIANT=repair do-finish do-gds

build/lrm_hub/reports/repair_flow.rpt: $(HUB_REPAIR)/6_final.gds $(REPORT_SCRIPTS)
	$(call report_timing,lrm_hub,$(HUB_REPAIR)/6_final.odb,flow/lrm_hub/flow.sdc,$@,$(HUB_REPAIR)/6_final.spef,tree)
	$(call report_timing,lrm_hub,$(HUB_REPAIR)/6_final.odb,flow/lrm_hub/func.sdc,build/lrm_hub/reports/repair_func.rpt,$(HUB_REPAIR)/6_final.spef,tree)

# HUB CONGESTION MAP
# The global route's congestion map of each partition, for its run records.
define congestion_rule
runs/img/$(1)_congestion.png: $$($(1)_RESULTS)/5_1_grt.odb flow/common/congestion.tcl
	STAGE_ODB=$$(CURDIR)/$$< CONGESTION=$$(CURDIR)/build/$(1)/reports/grt_congestion $$(call ORFS_RUN,$(1)) run OR_ARGS=-gui \
		RUN_SCRIPT=$$(CURDIR)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=congestion > /dev/null
	cp build/$(1)/reports/grt_congestion.png $$@
endef
$(foreach partition,lrm_bank lrm_hub,$(eval $(call congestion_rule,$(partition))))

# LAYOUT PICTURES
# The handed-off GDS of each partition, M2 to M5 only.
define layout_image_rule
runs/img/$(1).png: $$($(1)_FINAL)/6_final.gds flow/common/layout_image.py
	klayout -zz -r flow/common/layout_image.py -rd gds=$$< -rd png=$$@ -rd width=1200 \
		-rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
endef
$(foreach partition,lrm_bank lrm_hub,$(eval $(call layout_image_rule,$(partition))))

# TARGETS
bank-synth: $(lrm_bank_RESULTS)/1_synth.odb
bank-floorplan: $(lrm_bank_RESULTS)/2_floorplan.odb
bank-place: build/lrm_bank/reports/place_flow.rpt
bank-cts: build/lrm_bank/reports/cts_flow.rpt
bank-route: build/lrm_bank/reports/place_flow.rpt build/lrm_bank/reports/cts_flow.rpt $(lrm_bank_RESULTS)/5_route.odb
bank-final: bank-route build/lrm_bank/reports/final_flow.rpt $(if $(filter repair,$(lrm_bank_VARIANT)),build/lrm_bank/reports/repair_flow.rpt)
bank-views: build/lrm_bank/views/lrm_bank_slow.lib
bank-repair: build/lrm_bank/reports/repair_flow.rpt
hub-synth: $(lrm_hub_RESULTS)/1_synth.odb
hub-floorplan: $(lrm_hub_RESULTS)/2_floorplan.odb
hub-place: build/lrm_hub/reports/place_flow.rpt
hub-cts: build/lrm_hub/reports/cts_flow.rpt
hub-route: build/lrm_hub/reports/place_flow.rpt build/lrm_hub/reports/cts_flow.rpt $(lrm_hub_RESULTS)/5_route.odb
hub-final: hub-route build/lrm_hub/reports/final_flow.rpt build/lrm_hub/reports/repair_flow.rpt
hub-views: build/lrm_hub/views/lrm_hub_slow.lib
hub-congestion: runs/img/lrm_hub_congestion.png
bank-congestion: runs/img/lrm_bank_congestion.png
partition-images: runs/img/lrm_bank.png runs/img/lrm_hub.png runs/img/lrm_bank_congestion.png runs/img/lrm_hub_congestion.png

# The bank through global placement, stopping on unconstrained endpoints,
# constraints that match nothing, illegal macros and open supplies.
ci-bank-place: $(lrm_bank_RESULTS)/3_3_place_gp.odb
	$(call check_sdc,lrm_bank,$<,flow/lrm_bank/flow.sdc)
	$(call check_sdc,lrm_bank,$<,flow/lrm_bank/func.sdc)
	$(call check_sdc,lrm_bank,$<,flow/lrm_bank/shift.sdc,names)
	$(OPENROAD_PYTHON) flow/check_floorplan.py --partition lrm_bank --build build/lrm_bank --stage global_place

# The floorplan check on a database that breaks its rules.
# The bad case must fail on its broken rules, not on a crash of the check.
check-floorplan-fails:
	@mkdir -p build/lrm_bank
	@if $(OPENROAD_PYTHON) flow/check_floorplan.py --partition lrm_bank --case tests/cases/floorplan_bad > build/lrm_bank/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan.py passed the bad case"; exit 1; \
	fi
	@cat build/lrm_bank/floorplan_bad.log
	@grep -q '^FAIL macro orientation' build/lrm_bank/floorplan_bad.log
	@grep -q '^FAIL pin sides' build/lrm_bank/floorplan_bad.log
	@grep -q '^13 rules failed' build/lrm_bank/floorplan_bad.log

# The constraint check on the placed bank with its root gate disabled: the
# registers behind it are unclocked and only the spare flops are left out.
CONSTRAINTS_CASE_LOG := build/lrm_bank/logs/asap7/lrm_bank/base/check_constraints_unclocked.log
check-constraints-fails: $(lrm_bank_RESULTS)/3_3_place_gp.odb
	@if STAGE_ODB=$(CURDIR)/$< CHECK_SDC=tests/cases/constraints_unclocked.sdc CHECK_SETUP=1 $(call ORFS_RUN,lrm_bank) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_unclocked > /dev/null 2>&1; then \
	  echo "check_constraints.tcl passed the bad case"; exit 1; \
	fi
	@grep -E '^Unclocked register pins: [1-9]' $(CONSTRAINTS_CASE_LOG)
	@grep -q '^CONSTRAINTS FAILED' $(CONSTRAINTS_CASE_LOG)
	@echo "constraints_unclocked: fails as it must"

partitions:
	$(PYTHON) flow/floorplan.py partitions

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views bank-repair \
	hub-synth hub-floorplan hub-place hub-cts hub-route hub-final hub-views hub-congestion bank-congestion partition-images ci-bank-place check-floorplan-fails check-constraints-fails partitions FORCE
FORCE:
