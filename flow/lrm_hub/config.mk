export PLATFORM = asap7
export DESIGN_NAME = lrm_hub
export DESIGN_NICKNAME = lrm_hub
export PLAN_DIR = $(WORK_HOME)/plan

# SOURCES
include flow/lrm_hub/sources.mk
export VERILOG_FILES ?= $(lrm_hub_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/lrm_hub/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The head, take-tag, timer and release-status registers take their enable
# from the banks' record-ready pins through the take decision. On inferred
# gates, clocked 170 ps ahead of the registers, those enables missed their
# gating checks by 40 ps after global routing.
# The head entries' gate then missed by 110 ps on the routed database, and
# the four timeout-entry gates were taken off with it.
export CLOCK_GATE_EXCLUDE = u_release.head_bank* u_release.take_tag* u_release.elapsed* u_release.rel_status* \
                            u_release.head_entry* u_release.to_entry*

include flow/common/settings.mk

# PLACEMENT
# The hub's hooks run the common steps first.
export POST_GLOBAL_PLACE_TCL = flow/lrm_hub/global_place.tcl
export PRE_CTS_TCL = flow/lrm_hub/cts_pre.tcl

# CLOCK TREE
# The tree's nets get no non-default rule. With the double spacing, dozens of
# gated-branch roots crossing one gcell overflowed it tenfold, and global
# routing went through 300 rounds without converging.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
