# Top level through ORFS with the partitions as placeholder macros, from
# synthesis to detailed placement. Everything is written under build/lrm_top/.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
TOP_CELLS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BUILD := build/lrm_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/lrm_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/lrm_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_CELLS_DONT_USE)'
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

TOP_RTL = $(filter-out rtl/lrm_bank% rtl/lrm_hub% rtl/lrm_sram%,$(sort $(wildcard rtl/*.sv)))
TOP_PLAN_INPUTS := flow/lrm_top/plan_top.py flow/lrm_top/interface_ports.py doc/interface.rst $(wildcard flow/partitions.json)
TOP_SETTINGS := flow/lrm_top/config.mk flow/common/settings.mk flow/common/synth.tcl flow/lrm_top/func.sdc

# PLAN AND PLACEHOLDER VIEWS
$(TOP_BUILD)/plan/floorplan.json: $(TOP_PLAN_INPUTS)
	$(PYTHON) flow/lrm_top/plan_top.py --out $(TOP_BUILD)/plan

$(TOP_BUILD)/abstracts/lrm_hub.lef: $(TOP_BUILD)/plan/floorplan.json flow/lrm_top/abstracts.py
	$(PYTHON) flow/lrm_top/abstracts.py --plan $< --out $(TOP_BUILD)/abstracts

# SYNTHESIS
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/abstracts/lrm_hub.lef $(TOP_RTL) $(TOP_SETTINGS)
	$(TOP_RUN) do-yosys-canonicalize do-yosys
	$(PYTHON) flow/lrm_top/cell_count.py $(TOP_BUILD) | tee $(TOP_BUILD)/synth_cells.txt

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_RUN) do-1_synth

# FLOORPLAN AND POWER GRID
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/lrm_top/floorplan.tcl flow/lrm_top/pdn.tcl
	$(TOP_RUN) do-floorplan

$(TOP_BUILD)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/lrm_top/feed_points.tcl
	ODB=$< OUT=$@ $(TOP_OPENROAD) flow/lrm_top/feed_points.tcl

# PLACEMENT
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_RUN) do-place

$(TOP_REPORTS)/place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/lrm_top/report_place.tcl
	@mkdir -p $(dir $@)
	STAGE_ODB=$< REPORT=$@ $(TOP_RUN) run RUN_SCRIPT=$(CURDIR)/flow/lrm_top/report_place.tcl

# TARGETS
top-plan: $(TOP_BUILD)/abstracts/lrm_hub.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_BUILD)/power_sources.toml
top-place: $(TOP_REPORTS)/place_timing.rpt

# Netlist for 'signoff run signoff/lrm_top.toml --early', partitions black-boxed.
ci-top-synth: $(TOP_RESULTS)/1_2_yosys.v

.PHONY: top-plan top-synth top-floorplan top-place ci-top-synth
