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
export SDC_FILE = flow/lrm_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The wait counter's inferred gate came out with its enable tied high.
# OpenSTA passes no edge through such a gate, so the flow left its 17
# registers untimed and their scan inputs missed hold by 330 ps at
# sign-off. The counter keeps its enable as a multiplexer instead.
export CLOCK_GATE_EXCLUDE = u_allocator.wait_count_q*

# PARTITIONS
# The hardened partitions' views once both exist, else placeholder views of
# the planned outline. TOP_VIEWS=placeholder keeps the placeholders.
TOP_VIEWS ?= $(if $(word 2,$(wildcard build/lrm_bank/views/lrm_bank.lef build/lrm_hub/views/lrm_hub.lef)),hardened,placeholder)
ifeq ($(TOP_VIEWS),hardened)
export ADDITIONAL_LEFS = build/lrm_bank/views/lrm_bank.lef build/lrm_hub/views/lrm_hub.lef
export ADDITIONAL_GDS = build/lrm_bank/results/asap7/lrm_bank/repair/6_final.gds build/lrm_hub/results/asap7/lrm_hub/repair/6_final.gds
PARTITION_LIBS = build/lrm_bank/views/lrm_bank_$(1).lib build/lrm_hub/views/lrm_hub_$(1).lib
else
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/lrm_bank.lef $(ABSTRACT_DIR)/lrm_hub.lef
PARTITION_LIBS = $(ABSTRACT_DIR)/lrm_bank_$(1).lib $(ABSTRACT_DIR)/lrm_hub_$(1).lib
endif
export ADDITIONAL_LIBS = $(call PARTITION_LIBS,slow)

include flow/common/settings.mk

# CORNERS
# Each corner takes its own partition view.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PARTITION_LIBS,slow)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PARTITION_LIBS,fast)

# FLOORPLAN
# Die and core from the plan, partitions and pins placed by query in the
# footprint step, so the macro placer finds nothing left to place.
-include $(PLAN_DIR)/outline.mk
export FOOTPRINT_TCL = flow/lrm_top/floorplan.tcl
export MACRO_PLACEMENT_TCL =
export POST_FLOORPLAN_TCL = flow/lrm_top/floorplan_post.tcl
export PDN_TCL = flow/lrm_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/lrm_top/fastroute.tcl

# SPARE CELLS
# A grid over the top region and dense clusters at the register file and
# the clock control. A group is its name, its cluster count, the instances
# of its logic and the instances that it faces.
export SPARE_GRID = 5 2
export SPARE_DENSE = {config 3 {u_config.*} {}} {clock 2 {u_clock_control.*} {}}

# SCAN
# The top's own chains, as clock and scan ports: 20 to 22 on clk, 23 on
# hclk. Chains 0 to 19 are the partitions' own.
export SCAN_TOP_CHAINS = clk {20 21 22} hclk {23}

# PLACEMENT
# The top's own cells fill a few percent of the free area: spread at 0.6
# they stay beside the partition pins they serve.
export PRE_GLOBAL_PLACE_TCL = flow/lrm_top/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/lrm_top/global_place.tcl
export PLACE_DENSITY = 0.60

# The global route demand that routability-driven placement sees is mostly
# the partitions' crossings, which inflating the top's few cells can't move.
# With it on, the placer inflated them by 118% and diverged (GPL-0305).
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE
# The tree builder serves the top's registers alone. The five partition
# clock pins hang on buffers off the root, early by about each partition's
# own insertion delay (see the hooks). Timing repair runs in the hook, after the constraints are
# read again against the built tree, with hold repaired at the fast corner.
export PRE_CTS_TCL = flow/lrm_top/cts_pre.tcl
export POST_CTS_TCL = flow/lrm_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTING
# The router's top layer is M8 at no capacity, and the guides it still puts
# on M8 at north ports move down to M7 (grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL = flow/lrm_top/grt_post.tcl

# DETAILED ROUTING
# Signal wire ends at M7, since M8 and M9 carry the supply (drt_pre.tcl).
# It stops after 20 iterations: on the first hardened views the count
# stayed near 90 from the tenth.
export PRE_DETAIL_ROUTE_TCL = flow/lrm_top/drt_pre.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/lrm_top/final_pre.tcl
