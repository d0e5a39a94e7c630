# LIBRARIES
# Synthesis maps at the slow corner. The first Vt named gives the flops and
# clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# No adder map and no ABC inside Yosys's own script: the flow's ABC speed
# script then maps the whole netlist for delay.
export SYNTH_SCRIPT = flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
export FOOTPRINT_TCL = $(PLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL = flow/common/pdn.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
-include $(PLAN_DIR)/outline.mk

# SCAN
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 1000

# PLACEMENT
# Setup repair follows detailed placement. Hold waits for the tree.
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_repair.tcl
export PLACE_DENSITY ?= 0.62
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = flow/common/parasitics.tcl

# CLOCK TREE
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export POST_CTS_TCL = flow/common/cts_post.tcl

# Timing repair after the tree runs in the hook, once the constraints are
# read again against the built tree. The hold margin covers the flat top,
# which reads hold inside a block a few ps worse than the block alone. At
# 10 ps a scan hop between flops of one clock leaf needs no buffer, at 15 ps
# every hop took one.
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# ROUTING AND FINISHING
# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*
