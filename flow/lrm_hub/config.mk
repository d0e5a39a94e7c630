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

# The B1 stepping gates the head-of-line timer's increment and compare with
# the release link-up in metal only, so both stay single nets to be cut.
export SYNTH_KEEP = u_release.counting u_release.due

include flow/common/settings.mk

# PLACEMENT
# The hub's hooks run the common steps first.
# The band's uniform density is about 0.46. At the common 0.62, global
# routing detoured a clock leaf of the bank 0 port registers through the
# middle of the band (run hub_column_c, 248 ps of skew). At 0.55 the skew
# read 103 ps, though the middle of the congestion map still reads 92 to 95%.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = flow/lrm_hub/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/lrm_hub/global_place.tcl
export PRE_CTS_TCL = flow/lrm_hub/cts_pre.tcl
export LAYER_PARASITICS_FILE = flow/lrm_hub/parasitics.tcl

# SPARE CELLS
# A grid over the whole core, and dense clusters at the head-of-line timer,
# moved toward the link-up registers, and at the release credits and record.
# A group is its name, its cluster count, the instances of its logic and the
# instances that it faces.
export SPARE_GRID = 8 2
export SPARE_DENSE = {timer 4 {u_release.elapsed* u_release.fired*} {receiver_up_q* rel_block_up*}} \
                     {release 3 {u_release.credits* u_release.held* u_release.rel_valid* u_release.rel_status*} {}}

# Design repair keeps a fifth of the slew and capacitance limits in hand
# for the routed wires. Without it, 316 pins of the routed hub were over
# the slew limit, most on nets that were met at placement.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Setup repair after the tree and after global routing works to 20 ps of
# margin. The port budgets count from the register nearest the mean clock
# arrival, which is chosen again each time the constraints are read. Repair
# after global routing saw every port path met against the register chosen
# at the tree's stage, while the same routing read afresh had the west record
# 19.5 ps short (run hub_gather_c).
export SETUP_SLACK_MARGIN = 20

# CLOCK TREE
# The tree's nets get no non-default rule. With the double spacing, dozens of
# gated-branch roots crossing one gcell overflowed it tenfold, and global
# routing went through 300 rounds without converging.
# The buffers are sized from their loads, which are a few dozen registers
# at most. The branches below the clock gates are balanced after the tree
# (cts_post.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# Setup repair keeps the band's repeaters. The hook after global routing
# lists the long nets' routed lengths for the detour check.
export SKIP_BUFFER_REMOVAL = 1
export POST_GLOBAL_ROUTE_TCL = flow/lrm_hub/global_route_post.tcl
export POST_CTS_TCL = flow/lrm_hub/cts_post.tcl
