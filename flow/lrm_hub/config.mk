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

include flow/common/settings.mk
