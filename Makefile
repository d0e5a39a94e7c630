# Tuamotu-LRM build
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD := build
SIGNOFF_JOBS ?= 4
LEVELS := lrm_bank lrm_hub lrm_top

include $(wildcard tb/sim.mk model/model.mk flow/partition.mk flow/top.mk scripts/checks.mk scripts/levels.mk)
include $(wildcard eco/eco.mk eco/b1.mk eco/b1_layout.mk flow/handoff.mk)

help:
	@echo "make ci                  landing checks (bench, coverage, mutants, B0 and B1 benches, flow to global placement, early sign-off)"
	@echo "make sim TEST=workload   one bench run; make sim-all, make model-check"
	@echo "make model               protocol models (needs rumur)"
	@echo "make bank-place | hub-place | top-place | bank-final | hub-final"
	@echo "make signoff             every level, the sign-off command and the own checks (hours)"

# LANDING CHECKS
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The function checks and the flow run side by side. The flow's own make must
# not share a job server, or ORFS starts dependent stages together.
ci:
	@mkdir -p $(BUILD)
	@( $(MAKE) --no-print-directory ci-function > $(BUILD)/ci_function.log 2>&1; echo $$? > $(BUILD)/ci_function.rc ) & \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait; cat $(BUILD)/ci_function.log; \
	echo "function checks exit $$(cat $(BUILD)/ci_function.rc), flow exit $$flow"; \
	[ "$$(cat $(BUILD)/ci_function.rc)" = 0 ] && [ $$flow = 0 ]

# The B0 and B1 trees are made by patches on this one, so every landing
# applies both and runs the bench checks of their configurations.
CI_ECO_LEVELS := lrm_bank_eco lrm_top_eco lrm_hub_b1 lrm_top_b1
CI_ECO_CHECKS ?= lock,design,bench

# The base levels and the patched configurations run side by side.
ci-function:
	@$(MAKE) --no-print-directory eco-src b1-src
	@( for level in $(CI_ECO_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_ECO_CHECKS) -j 2 --out $(BUILD)/signoff/ci_$$level || exit 1; \
	done ) > $(BUILD)/ci_eco.log 2>&1 & eco=$$!; \
	status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_$$level || { status=1; break; }; \
	done; \
	wait $$eco || status=1; cat $(BUILD)/ci_eco.log; exit $$status

BANK_PLACED := $(BUILD)/lrm_bank/results/asap7/lrm_bank/base/3_3_place_gp.odb
HUB_SYNTH := $(BUILD)/lrm_hub/results/asap7/lrm_hub/base/1_2_yosys.v
TOP_SYNTH := $(BUILD)/lrm_top/results/asap7/lrm_top/base/1_2_yosys.v

ci-flow:
	$(MAKE) ci-bank-place
	$(MAKE) check-floorplan-fails
	signoff run signoff/lrm_bank.toml --early $(BANK_PLACED) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_lrm_bank
	$(MAKE) hub-synth ci-top-synth
	signoff run signoff/lrm_hub.toml --early $(HUB_SYNTH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_lrm_hub
	signoff run signoff/lrm_top.toml --early $(TOP_SYNTH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_lrm_top

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. The bank and the hub build side by side, each level's
# sign-off run starts once its own databases are in, the B0 bank follows the
# bank and the B1 hub follows the hub while the top builds, and the runs of
# the three tops and the own checks run side by side at the end. A level's run goes on when another
# level fails, and the target fails at the end if any of them did. Each step
# writes its log and its start, end and exit code under build/signoff_logs.
OWN_CHECKS ?= check-reset-x check-reset-x-placed check-scan-shift check-vt-share check-utilization check-release-latency eco-scan-shift b1-scan-shift \
	check-clock-tree check-flat-timing check-crossing-timing check-top-model check-spares
OWN_BAD_INPUTS ?= check-reset-x-fails check-scan-shift-fails check-vt-share-fails check-utilization-fails check-release-latency-fails handoff-fails \
	check-clock-tree-fails check-flat-timing-fails check-crossing-timing-fails check-top-model-fails top-repair-short-case top-port-skew-case check-spares-fails check-constraints-fails \
	hub-b1-fails
# The netlist simulations for idle power run beside the other own checks.
OWN_POWER_CHECKS ?= check-idle-power check-idle-power-eco check-idle-power-b1 check-idle-power-fails

# The B0 revision follows on the same databases, built as its own variant.
ECO_LEVELS := lrm_bank_eco lrm_top_eco
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# One step: $(1) name, $(2) command. Its log is SIGNOFF_LOGS/NAME.log, and
# the summary gets a line with its times and exit code.
signoff_step = { start=$$(date +%s); ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; rc=$$?; \
	echo "$(1) $$start $$(date +%s) $$rc" >> $(SIGNOFF_LOGS)/summary.txt; echo "$(1): exit $$rc"; [ $$rc = 0 ]; }
# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv, as
# for a release, whose figures are then the ones that later runs must keep.
SIGNOFF_RECORD ?=
signoff_level = $(call signoff_step,signoff_$(1),$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1))
SUBMAKE ?= $(MAKE) --no-print-directory
SIGNOFF ?= signoff

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.rc; \
	echo "start $$(date +%s) $$(git rev-parse HEAD 2>/dev/null)" > $(SIGNOFF_LOGS)/summary.txt; \
	( $(call signoff_step,build_lrm_bank,$(SUBMAKE) bank-final bank-views); echo $$? > $(SIGNOFF_LOGS)/bank.rc ) & bank=$$!; \
	( $(call signoff_step,build_lrm_hub,$(SUBMAKE) hub-final hub-views); echo $$? > $(SIGNOFF_LOGS)/hub.rc ) & hub=$$!; \
	wait $$bank; \
	( status=0; $(call signoff_level,lrm_bank) || status=1; \
	  $(call signoff_step,build_lrm_bank_eco,$(SUBMAKE) bank-eco bank-eco-views) || status=1; \
	  $(call signoff_level,lrm_bank_eco) || status=1; echo $$status > $(SIGNOFF_LOGS)/bank_eco.rc ) & bank_eco=$$!; \
	wait $$hub; \
	( status=0; $(call signoff_level,lrm_hub) || status=1; echo $$status > $(SIGNOFF_LOGS)/hub_signoff.rc ) & hub_signoff=$$!; \
	( status=0; $(call signoff_step,build_lrm_hub_b1,$(SUBMAKE) hub-b1 hub-b1-views) || status=1; \
	  $(call signoff_level,lrm_hub_b1) || status=1; echo $$status > $(SIGNOFF_LOGS)/hub_b1.rc ) & hub_b1=$$!; \
	if [ "$$(cat $(SIGNOFF_LOGS)/bank.rc)" = 0 ] && [ "$$(cat $(SIGNOFF_LOGS)/hub.rc)" = 0 ]; then \
	  $(call signoff_step,build_lrm_top,$(SUBMAKE) top-gds top-views); echo $$? > $(SIGNOFF_LOGS)/top.rc; \
	else echo 1 > $(SIGNOFF_LOGS)/top.rc; echo "build_lrm_top: not started, a partition did not build"; fi; \
	wait $$bank_eco $$hub_signoff $$hub_b1; \
	( $(call signoff_level,lrm_top); echo $$? > $(SIGNOFF_LOGS)/top_signoff.rc ) & top_signoff=$$!; \
	( status=0; $(call signoff_step,build_lrm_top_eco,$(SUBMAKE) top-eco-gds) || status=1; \
	  $(call signoff_level,lrm_top_eco) || status=1; echo $$status > $(SIGNOFF_LOGS)/top_eco.rc ) & top_eco=$$!; \
	( status=0; $(call signoff_step,build_lrm_top_b1,$(SUBMAKE) top-b1-gds) || status=1; \
	  $(call signoff_level,lrm_top_b1) || status=1; echo $$status > $(SIGNOFF_LOGS)/top_b1.rc ) & top_b1=$$!; \
	( $(call signoff_step,own_checks,$(SUBMAKE) -k $(OWN_CHECKS) $(OWN_BAD_INPUTS)); echo $$? > $(SIGNOFF_LOGS)/own.rc ) & own=$$!; \
	( $(call signoff_step,own_power,$(SUBMAKE) -k $(OWN_POWER_CHECKS)); echo $$? > $(SIGNOFF_LOGS)/own_power.rc ) & own_power=$$!; \
	wait $$top_signoff $$top_eco $$top_b1 $$own $$own_power; \
	echo "end $$(date +%s)" >> $(SIGNOFF_LOGS)/summary.txt; cat $(SIGNOFF_LOGS)/summary.txt; \
	for rc in bank hub bank_eco hub_signoff hub_b1 top top_signoff top_eco top_b1 own own_power; do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$rc.rc 2>/dev/null)" = 0 ] || { echo "signoff: $$rc failed"; status=1; }; \
	done; \
	grep -H "SIGNOFF" $(SIGNOFF_LOGS)/signoff_*.log; \
	exit $${status:-0}

.PHONY: help ci ci-function ci-flow signoff
