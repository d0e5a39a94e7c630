CHECKS_DIR := build/checks
CHECKS_TIMEOUT ?= 1800
CHECKS_PYTHON ?= python3
PLACED = build/$(1)/results/asap7/$(1)/base/3_place.odb
FINAL = $(or $($(1)_FINAL),build/$(1)/results/asap7/$(1)/base)/6_final.odb

# A bad case passes only when its check exits with the failure code given,
# so that a crash or a missing file is not taken as the expected failure.
# $(1) expected exit code, $(2) log name, $(3) command
define expect_exit
	@mkdir -p $(CHECKS_DIR)
	@status=0; timeout $(CHECKS_TIMEOUT) $(3) > $(CHECKS_DIR)/$(2).log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/$(2).log; \
	if [ $$status -ne $(1) ]; then echo "$(2): exit $$status, expected $(1)"; exit 1; fi; \
	echo "$(2): fails as it must (exit $$status)"
endef

# RESET X
check-reset-x:
	timeout $(CHECKS_TIMEOUT) scripts/reset_xcheck.sh

check-reset-x-placed:
	timeout $(CHECKS_TIMEOUT) scripts/reset_xcheck.sh --placed

check-reset-x-fails:
	$(call expect_exit,1,reset_head_bank_unreset,scripts/reset_xcheck.sh tests/cases/reset_head_bank_unreset.patch)
	$(call expect_exit,1,reset_gates_shut,scripts/reset_xcheck.sh tests/cases/reset_gates_shut.patch)

# SCAN SHIFT
# The top runs with the routed partitions inside it, so that every chain is
# shifted from the top's pins through the hold buffers that routing kept.
check-scan-shift:
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(call FINAL,lrm_bank) --name lrm_bank
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(call FINAL,lrm_hub) --name lrm_hub
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/scan_shift.py $(call FINAL,lrm_top) --name lrm_top \
	  --sub lrm_bank=$(call FINAL,lrm_bank) --sub lrm_hub=$(call FINAL,lrm_hub)

check-scan-shift-fails:
	$(call expect_exit,1,scan_hop_cut,$(CHECKS_PYTHON) scripts/scan_shift.py $(call PLACED,lrm_bank) --name lrm_bank_cut --cut tests/cases/scan_hop_cut.txt)

# SLVT SHARE
check-vt-share:
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/vt_share.py $(call FINAL,lrm_bank)
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/vt_share.py $(call FINAL,lrm_hub)
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/vt_share.py $(call FINAL,lrm_top)
	timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) scripts/vt_share.py $(call FINAL,lrm_top) \
	  --block lrm_bank=$(call FINAL,lrm_bank) --block lrm_hub=$(call FINAL,lrm_hub)

check-vt-share-fails:
	$(call expect_exit,1,vt_share_slvt_heavy,$(CHECKS_PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v)
	$(call expect_exit,2,vt_share_unparsed,$(CHECKS_PYTHON) scripts/vt_share.py tests/cases/vt_share_unparsed.v)

# SPARE CELLS
# The clusters of each level on its placed and its final database, the
# hub's nets kept for the B1 fix also on its synthesized netlist, and the
# spare flops of each final database as a table for the integration notes.
SPARE_CHECK = openroad -exit -no_init -no_splash -threads 1 -python scripts/spare_check.py
HUB_KEPT := --keep u_release.counting --keep u_release.due
spare_check_run = timeout $(CHECKS_TIMEOUT) $(SPARE_CHECK) $(1) || status=1;

check-spares:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(call spare_check_run,--level lrm_hub --odb build/lrm_hub/results/asap7/lrm_hub/base/1_synth.odb --nets-only $(HUB_KEPT)) \
	$(call spare_check_run,--level lrm_hub --odb $(call PLACED,lrm_hub) $(HUB_KEPT)) \
	$(call spare_check_run,--level lrm_hub --odb $(call FINAL,lrm_hub) --final $(HUB_KEPT) --flops $(CHECKS_DIR)/spare_flops_lrm_hub.rst) \
	$(call spare_check_run,--level lrm_bank --odb $(call PLACED,lrm_bank)) \
	$(call spare_check_run,--level lrm_bank --odb $(call FINAL,lrm_bank) --final --flops $(CHECKS_DIR)/spare_flops_lrm_bank.rst) \
	$(call spare_check_run,--level lrm_top --odb $(call PLACED,lrm_top)) \
	$(call spare_check_run,--level lrm_top --odb $(call FINAL,lrm_top) --final --flops $(CHECKS_DIR)/spare_flops_lrm_top.rst) \
	exit $$status

# A hub with two clusters: one short of a cell, one with a loose cell, a
# loaded output, a flop clocked from a port and a tie with a stranger load.
check-spares-fails:
	$(call expect_exit,1,spares_broken,$(SPARE_CHECK) --level lrm_hub --odb tests/cases/spares_broken.def)
	@for rule in "cluster count" "cluster mix" "spares fixed" "inputs on the cluster's low ties" "outputs open" "low ties at most 13"; do \
	  grep -q "^FAIL $$rule" $(CHECKS_DIR)/spares_broken.log || { echo "spares_broken: rule '$$rule' did not fail"; exit 1; }; \
	done

# HUB QUEUE DEPTH
# Every bank queue of the hub holds at most 21 of its 23 references, stated
# with its invariants for an induction on the hub's RTL with every input free.
# The bad input asks for a bound of 1, which two returns for one bank break.
check-lane-depth:
	timeout $(CHECKS_TIMEOUT) sby -f -d $(CHECKS_DIR)/lane_depth_prove tb/formal/lane_depth.sby prove

check-lane-depth-fails:
	$(call expect_exit,2,lane_depth_bound_1,sby -f -d $(CHECKS_DIR)/lane_depth_bad tb/formal/lane_depth.sby bad)

.PHONY: check-lane-depth check-lane-depth-fails

.PHONY: check-spares check-spares-fails check-reset-x check-reset-x-placed check-reset-x-fails check-scan-shift check-scan-shift-fails \
	check-vt-share check-vt-share-fails
