# Top level through ORFS, from synthesis to GDS, with the partitions as hard
# macros (their own views once hardened, placeholders before). Everything is
# written under build/lrm_top/.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# The top's detailed route is the longest step of a full build; it runs at a
# thread count of its own, pinned, since results repeat only at a fixed count.
TOP_NUM_CORES ?= 8
TOP_CELLS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BUILD := build/lrm_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/lrm_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/lrm_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(TOP_CELLS_DONT_USE)'
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_NUM_CORES)

TOP_RTL = $(filter-out rtl/lrm_bank% rtl/lrm_hub% rtl/lrm_sram%,$(sort $(wildcard rtl/*.sv)))
TOP_PLAN_INPUTS := flow/lrm_top/plan_top.py flow/lrm_top/interface_ports.py doc/interface.rst $(wildcard flow/partitions.json)
TOP_SETTINGS := flow/lrm_top/config.mk flow/common/settings.mk flow/common/synth.tcl flow/lrm_top/flow.sdc flow/lrm_top/func.sdc
TOP_VIEW_FILES := $(wildcard build/lrm_bank/views/lrm_bank* build/lrm_hub/views/lrm_hub*)

# PLAN AND PLACEHOLDER VIEWS
$(TOP_BUILD)/plan/floorplan.json: $(TOP_PLAN_INPUTS)
	$(PYTHON) flow/lrm_top/plan_top.py --out $(TOP_BUILD)/plan

$(TOP_BUILD)/abstracts/lrm_hub.lef: $(TOP_BUILD)/plan/floorplan.json flow/lrm_top/abstracts.py
	$(PYTHON) flow/lrm_top/abstracts.py --plan $< --out $(TOP_BUILD)/abstracts
	@touch $@

# SYNTHESIS
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/abstracts/lrm_hub.lef $(TOP_VIEW_FILES) $(TOP_RTL) $(TOP_SETTINGS)
	$(TOP_RUN) do-yosys-canonicalize do-yosys
	$(PYTHON) flow/lrm_top/cell_count.py $(TOP_BUILD) | tee $(TOP_BUILD)/synth_cells.txt

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_RUN) do-1_synth

# FLOORPLAN AND POWER GRID
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/lrm_top/floorplan.tcl flow/lrm_top/pdn.tcl flow/lrm_top/straps.tcl \
		flow/lrm_top/fastroute.tcl flow/lrm_top/floorplan_post.tcl flow/common/scan_swap.tcl
	$(TOP_RUN) do-floorplan

$(TOP_BUILD)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/lrm_top/feed_points.tcl
	ODB=$< OUT=$@ $(TOP_OPENROAD) flow/lrm_top/feed_points.tcl

# PLACEMENT
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/lrm_top/scan_stitch.tcl flow/lrm_top/global_place_pre.tcl \
		flow/lrm_top/global_place.tcl flow/common/spares.tcl
	$(TOP_RUN) do-place

$(TOP_REPORTS)/place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/lrm_top/report_place.tcl
	@mkdir -p $(dir $@)
	STAGE_ODB=$< REPORT=$@ $(TOP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/lrm_top/report_place.tcl

# Global route of the placement and the congestion map, in the GUI offscreen.
$(TOP_REPORTS)/congestion.png: $(TOP_RESULTS)/3_place.odb flow/lrm_top/congestion.tcl flow/lrm_top/congestion_figures.py
	@mkdir -p $(dir $@)
	STAGE_ODB=$< CONGESTION=$(TOP_REPORTS)/congestion $(TOP_RUN) run OR_ARGS=-gui \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/congestion.tcl RUN_LOG_NAME_STEM=congestion
	$(PYTHON) flow/lrm_top/congestion_figures.py $(TOP_REPORTS)/congestion.csv --plan $(TOP_BUILD)/plan/floorplan.json \
		| tee $(TOP_REPORTS)/congestion.txt

# CLOCK TREE
# The tree balances each partition's mean register arrival, read from its
# netlist and SPEF in one timer session a corner, against the top's own.
# Placeholder views have no netlist, and their clock tree path arcs serve.
TOP_INSERTION := $(TOP_BUILD)/insertion.tcl
TOP_PARTITION_NETLISTS := $(wildcard build/lrm_bank/views/lrm_bank.v build/lrm_hub/views/lrm_hub.v)
$(TOP_INSERTION): $(TOP_VIEW_FILES) flow/lrm_top/partition_insertion.tcl
	@mkdir -p $(dir $@)
	@: > $@.new
	for netlist in $(TOP_PARTITION_NETLISTS); do \
	  design=$$(basename $$netlist .v); \
	  for corner in slow fast; do \
	    INSERTION_DESIGN=$$design INSERTION_CORNER=$$corner INSERTION_NETLIST=$$netlist \
	    INSERTION_SPEF=$$(dirname $$netlist)/$${design}_$$corner.spef FLOW_HOME=$(FLOW_HOME) \
	      sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/lrm_top/partition_insertion.tcl > $@.log 2>&1 || exit 1; \
	    grep '^set ::partition_insertion' $@.log >> $@.new || exit 1; \
	  done; \
	done
	mv $@.new $@
	cat $@

# What each partition's slow view leaves of its port budgets, from its mean.
TOP_BUDGETS := $(TOP_BUILD)/budgets/port_budgets_slow.txt
$(TOP_BUDGETS): $(TOP_INSERTION) flow/lrm_top/port_budgets.tcl
	@mkdir -p $(dir $@)
	@: > $@.new
	for netlist in $(TOP_PARTITION_NETLISTS); do \
	  design=$$(basename $$netlist .v); \
	  insertion=$$(sed -n "s/^set ::partition_insertion($$design,slow) \([0-9.]*\).*/\1/p" $(TOP_INSERTION)); \
	  BUDGET_DESIGN=$$design BUDGET_CORNER=slow BUDGET_INSERTION=$$insertion BUDGET_OUT=$(dir $@) \
	  BUDGET_LIB=$$(dirname $$netlist)/$${design}_slow.lib BUDGET_NETLIST=$$netlist \
	    sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/lrm_top/port_budgets.tcl > $@.log 2>&1 || exit 1; \
	  grep -v '^Warning' $@.log >> $@.new; \
	done
	mv $@.new $@
	cat $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/lrm_top/cts_pre.tcl flow/lrm_top/cts_post.tcl $(TOP_INSERTION)
	PARTITION_INSERTION=$(CURDIR)/$(TOP_INSERTION) $(TOP_RUN) do-cts

# GLOBAL ROUTE
# The congestion map of the flow's own global route is the one committed.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/lrm_top/grt_post.tcl flow/lrm_top/crossing.tcl
	$(TOP_RUN) do-5_1_grt

$(TOP_REPORTS)/grt_congestion.png: $(TOP_RESULTS)/5_1_grt.odb flow/lrm_top/congestion.tcl flow/lrm_top/congestion_figures.py
	@mkdir -p $(dir $@)
	STAGE_ODB=$< CONGESTION=$(TOP_REPORTS)/grt_congestion $(TOP_RUN) run OR_ARGS=-gui \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/congestion.tcl RUN_LOG_NAME_STEM=grt_congestion
	$(PYTHON) flow/lrm_top/congestion_figures.py $(TOP_REPORTS)/grt_congestion.csv --plan $(TOP_BUILD)/plan/floorplan.json \
		| tee $(TOP_REPORTS)/grt_congestion.txt

# DETAILED ROUTE AND GDS
# The GDS merges the partitions' own GDS, so it waits for their views.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/lrm_top/drt_pre.tcl
	$(TOP_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# REPAIR ON THE ROUTED DATABASE
# Setup, hold and slew misses left by the route are mended against its own
# extraction, which a session of its own writes. Cells of failing paths
# change Vt, then drive, delay cells go in ahead of hold endpoints, and only
# the nets of resized and new cells and of the route's violations are routed
# again, in a third session. The result takes the place of the fill step's
# database, since that step only copies the routed database on this
# platform, and the stock finishing steps follow. The stage keeps its own
# pinned thread count.
TOP_REPAIR_NUM_CORES := 8
TOP_REPAIR_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/lrm_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	NUM_CORES=$(TOP_REPAIR_NUM_CORES) DONT_USE_CELLS='$(TOP_CELLS_DONT_USE)'
TOP_REPAIR_NETS := $(TOP_REPORTS)/repair_nets.txt
TOP_REPAIR_LOGS := $(TOP_BUILD)/logs/asap7/lrm_top/base

$(TOP_RESULTS)/5_4_repair.spef: $(TOP_RESULTS)/5_route.odb flow/lrm_top/repair_extract.tcl
	$(TOP_REPAIR_RUN) run RUN_SCRIPT=$(CURDIR)/flow/lrm_top/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_repair_extract > /dev/null

$(TOP_RESULTS)/5_4_repair.odb: $(TOP_RESULTS)/5_4_repair.spef flow/lrm_top/repair.tcl
	@mkdir -p $(TOP_REPORTS)
	REPAIR_NETS=$(CURDIR)/$(TOP_REPAIR_NETS) $(TOP_REPAIR_RUN) run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/repair.tcl RUN_LOG_NAME_STEM=5_4_repair > /dev/null
	grep '^ECO:\|^Routed:\|^Repaired:' $(TOP_REPAIR_LOGS)/5_4_repair.log

$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_4_repair.odb flow/lrm_top/repair_route.tcl flow/lrm_top/drt_pre.tcl
	REPAIR_NETS=$(CURDIR)/$(TOP_REPAIR_NETS) $(TOP_REPAIR_RUN) run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/repair_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route > /dev/null
	grep '^ECO:' $(TOP_REPAIR_LOGS)/5_5_repair_route.log
	cp $(TOP_RESULTS)/5_5_repair.odb $@
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc

# The stage stops on router markers left after its last route and on any
# short in the finished database. Its bad input is the finished repair
# database with a short drawn in (tests/cases/repair_route_short.tcl),
# taken through the stage again with no net to route: the stage must fail.
TOP_SHORT_CASE := short_case
TOP_SHORT_BASE ?= $(TOP_RESULTS)/5_5_repair.odb
top-repair-short-case: tests/cases/repair_route_short.tcl flow/lrm_top/repair_route.tcl
	@mkdir -p $(TOP_BUILD)/results/asap7/lrm_top/$(TOP_SHORT_CASE)
	CASE_ODB=$(abspath $(TOP_SHORT_BASE)) CASE_OUT=$(CURDIR)/$(TOP_BUILD)/results/asap7/lrm_top/$(TOP_SHORT_CASE)/5_4_repair.odb \
		$(TOP_OPENROAD) tests/cases/repair_route_short.tcl | grep '^Short:'
	@: > $(TOP_BUILD)/reports/short_case_nets.txt
	if REPAIR_NETS=$(CURDIR)/$(TOP_BUILD)/reports/short_case_nets.txt $(TOP_REPAIR_RUN) FLOW_VARIANT=$(TOP_SHORT_CASE) run \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/repair_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route > /dev/null; then \
	  echo "top-repair-short-case: the stage passed a short"; exit 1; fi
	grep '^ECO:.*shorts' $(TOP_BUILD)/logs/asap7/lrm_top/$(TOP_SHORT_CASE)/5_5_repair_route.log
	@echo "top-repair-short-case: the stage stopped on the short"

# The stage's port-register step stops when a port register stays over its
# limit. Its bad input is the routed top taken through the stage with the
# step's reach set to zero, so that no register can move to another leaf:
# the stage must stop on the late register.
TOP_SKEW_CASE := port_skew_case
TOP_SKEW_CASE_RESULTS := $(TOP_BUILD)/results/asap7/lrm_top/$(TOP_SKEW_CASE)
top-port-skew-case: flow/lrm_top/repair.tcl
	@test -e $(TOP_RESULTS)/5_route.odb -a -e $(TOP_RESULTS)/5_4_repair.spef || \
	  { echo "top-port-skew-case: no routed top in $(TOP_RESULTS)"; exit 1; }
	@mkdir -p $(TOP_SKEW_CASE_RESULTS) $(TOP_BUILD)/logs/asap7/lrm_top/$(TOP_SKEW_CASE)
	ln -sf $(CURDIR)/$(TOP_RESULTS)/5_route.odb $(CURDIR)/$(TOP_RESULTS)/5_4_repair.spef $(TOP_SKEW_CASE_RESULTS)/
	if PORT_SKEW_REACH_UM=0 REPAIR_NETS=$(CURDIR)/$(TOP_BUILD)/reports/port_skew_case_nets.txt $(TOP_REPAIR_RUN) \
	    FLOW_VARIANT=$(TOP_SKEW_CASE) run RUN_SCRIPT=$(CURDIR)/flow/lrm_top/repair.tcl RUN_LOG_NAME_STEM=5_4_repair > /dev/null; then \
	  echo "top-port-skew-case: the stage passed a port register over the limit"; exit 1; fi
	grep '^Port skew:.*left at\|port register .* stays' $(TOP_BUILD)/logs/asap7/lrm_top/$(TOP_SKEW_CASE)/5_4_repair.log
	@echo "top-port-skew-case: the stage stopped on the port register"

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_1_fill.odb flow/lrm_top/final_pre.tcl flow/lrm_top/net_names.tcl
	$(TOP_RUN) do-6_final.sdc do-6_report elapsed do-gds
	$(TOP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/lrm_top/net_names.tcl RUN_LOG_NAME_STEM=net_names

# VIEWS FOR FLAT TIMING
# Netlist and one SPEF a corner, each corner in a session of its own.
TOP_VIEWS_DIR := $(TOP_BUILD)/views
$(TOP_VIEWS_DIR)/lrm_top_slow.spef: $(TOP_RESULTS)/6_final.gds flow/lrm_top/views.tcl
	@mkdir -p $(TOP_VIEWS_DIR)
	for corner in slow fast; do \
	  VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) $(TOP_RUN) CORNERS=$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/lrm_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	done
	cd $(TOP_VIEWS_DIR) && ls -l lrm_top.v lrm_top_slow.spef lrm_top_fast.spef

# PICTURES
# Small layout and congestion pictures for the repository.
runs/img/lrm_top.png: $(TOP_RESULTS)/6_final.gds flow/lrm_top/layout_image.tcl
	@mkdir -p $(dir $@)
	STAGE_ODB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb IMAGE=$(CURDIR)/$@ $(TOP_RUN) run OR_ARGS=-gui \
		RUN_SCRIPT=$(CURDIR)/flow/lrm_top/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

runs/img/lrm_top_congestion.png: $(TOP_REPORTS)/grt_congestion.png
	@mkdir -p $(dir $@)
	convert $< -resize 700x -colors 64 $@

# TARGETS
top-plan: $(TOP_BUILD)/abstracts/lrm_hub.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_BUILD)/power_sources.toml
top-place: $(TOP_REPORTS)/place_timing.rpt $(TOP_REPORTS)/congestion.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-budgets: $(TOP_BUDGETS)
top-grt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/grt_congestion.png
top-gds: $(TOP_RESULTS)/6_final.gds
top-views: $(TOP_VIEWS_DIR)/lrm_top_slow.spef
top-images: runs/img/lrm_top.png runs/img/lrm_top_congestion.png

# Netlist for 'signoff run signoff/lrm_top.toml --early', partitions black-boxed.
ci-top-synth: $(TOP_RESULTS)/1_2_yosys.v

.PHONY: top-plan top-synth top-floorplan top-place top-cts top-budgets top-grt top-gds top-views top-images ci-top-synth top-repair-short-case \
	top-port-skew-case
