export PLATFORM = asap7
export DESIGN_NAME = lrm_bank
export DESIGN_NICKNAME = lrm_bank
export PLAN_DIR = $(WORK_HOME)/plan

# SOURCES
include flow/lrm_bank/sources.mk
export VERILOG_FILES ?= $(lrm_bank_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/lrm_bank/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The tail registers take the reset into their enable. On an inferred gate,
# clocked 160 ps ahead of the registers, rst_n missed the gating check by
# 13 ps once routed.
export CLOCK_GATE_EXCLUDE = tail*

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_128x64.lib \
                         $(LIB_DIR)/fakeregfile_128x64.lib

include flow/common/settings.mk

# SPARE CELLS
# A grid over the logic band under the memories and one cluster in each
# channel between them, and dense clusters at the merge compare and at the
# result memories' write decode. A group is its name, its cluster count, the
# instances of its logic (a macro pin stands for the cells that drive it) and
# the instances that it faces.
export SPARE_GRID = 9 2
export SPARE_DENSE = {merge 4 {ret_prio* ret_above* ret_outranks* ret_named* ret_port_bit*} {}} \
                     {decode 3 {u_result*.u_macro/wmask_in* u_result*.u_macro/wen_in} {}}
export PRE_GLOBAL_PLACE_TCL = flow/lrm_bank/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/lrm_bank/global_place.tcl

# CLOCK TREE
# The tree's nets get no non-default rule. With the double spacing, dozens of
# gated-branch roots crossing one gcell overflowed it tenfold, and global
# routing went through 300 rounds without converging.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# DESIGN REPAIR
# Long nets such as test_mode to the gates' test enables were repaired right
# at the 320 ps limit with placement parasitics and read up to 15% over once
# routed, so repair works 20% inside the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
