export PLATFORM = asap7
export DESIGN_NAME = lrm_top
export DESIGN_NICKNAME = lrm_top
export PLAN_DIR = $(WORK_HOME)/plan
export ABSTRACT_DIR = $(WORK_HOME)/abstracts

# SOURCES
# The partitions are black boxes: their RTL stays out, and the front end
# resolves u_bank0 to u_hub against the Liberty cells of their views.
export VERILOG_FILES ?= $(filter-out rtl/lrm_bank% rtl/lrm_hub% rtl/lrm_sram%,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/lrm_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# PARTITIONS
# Placeholder views of the planned outline until the partitions are hardened.
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/lrm_bank.lef $(ABSTRACT_DIR)/lrm_hub.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/lrm_bank_slow.lib $(ABSTRACT_DIR)/lrm_hub_slow.lib

include flow/common/settings.mk

# CORNERS
# Each corner takes its own partition view.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/lrm_bank_slow.lib $(ABSTRACT_DIR)/lrm_hub_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/lrm_bank_fast.lib $(ABSTRACT_DIR)/lrm_hub_fast.lib

# FLOORPLAN
# Die and core from the plan, partitions and pins placed by query in the
# footprint step, so the macro placer finds nothing left to place.
-include $(PLAN_DIR)/outline.mk
export FOOTPRINT_TCL = flow/lrm_top/floorplan.tcl
export MACRO_PLACEMENT_TCL =
export POST_FLOORPLAN_TCL =
export PDN_TCL = flow/lrm_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's own cells fill a few percent of the free area: spread at 0.6
# they stay beside the partition pins they serve.
export POST_GLOBAL_PLACE_TCL =
export PLACE_DENSITY = 0.60
