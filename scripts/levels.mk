LEVELS_JOBS ?= 2
LEVELS_BANK := build/lrm_bank/results/asap7/lrm_bank/base
LEVELS_HUB := build/lrm_hub/results/asap7/lrm_hub/base
LEVELS_TOP := build/lrm_top/results/asap7/lrm_top/base

# INPUTS
BANK_NETLIST ?= build/lrm_bank/views/lrm_bank.v
HUB_NETLIST ?= build/lrm_hub/views/lrm_hub.v
TOP_NETLIST ?= build/lrm_top/views/lrm_top.v
BANK_SPEF_slow ?= build/lrm_bank/views/lrm_bank_slow.spef
BANK_SPEF_typical ?= build/lrm_bank/views/lrm_bank_typical.spef
BANK_SPEF_fast ?= build/lrm_bank/views/lrm_bank_fast.spef
HUB_SPEF_slow ?= build/lrm_hub/views/lrm_hub_slow.spef
HUB_SPEF_typical ?= build/lrm_hub/views/lrm_hub_typical.spef
HUB_SPEF_fast ?= build/lrm_hub/views/lrm_hub_fast.spef
TOP_SPEF_slow ?= build/lrm_top/views/lrm_top_slow.spef
TOP_SPEF_fast ?= build/lrm_top/views/lrm_top_fast.spef
# One set of RC rules serves every corner of the kit.
TOP_SPEF_typical ?= $(TOP_SPEF_slow)
BANK_PLACED ?= $(LEVELS_BANK)/3_place.odb
HUB_PLACED ?= $(LEVELS_HUB)/3_place.odb
BANK_DATABASE ?= $(or $(lrm_bank_FINAL),$(LEVELS_BANK))/6_final.odb
HUB_DATABASE ?= $(or $(lrm_hub_FINAL),$(LEVELS_HUB))/6_final.odb
TOP_DATABASE ?= $(LEVELS_TOP)/6_final.odb
TOP_SDC ?= flow/lrm_top/func.sdc
HANDOFF_SDC_func ?= build/lrm_top/views/lrm_top.sdc
HANDOFF_SDC_shift ?= build/lrm_top/views_shift/lrm_top.sdc

# One timer session on the flat design at one corner.
# $(1) script, $(2) corner, $(3) output folder, $(4) extra constraints,
# $(5) the top's constraints if not the functional ones, $(6) mode,
# $(7) the bank's views folder if not the base bank's, $(8) the hub's
LEVELS_STA = env STA_SCRIPT=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_EXTRA_SDC=$(4) FLAT_SDC=$(or $(5),$(TOP_SDC)) \
	FLAT_MODE=$(or $(6),func) FLAT_HANDOFF_SDC=$(HANDOFF_SDC_$(or $(6),func)) \
	FLAT_BANK_V=$(if $(7),$(7)/lrm_bank.v,$(BANK_NETLIST)) FLAT_HUB_V=$(if $(8),$(8)/lrm_hub.v,$(HUB_NETLIST)) FLAT_TOP_V=$(TOP_NETLIST) \
	FLAT_BANK_SPEF=$(if $(7),$(7)/lrm_bank_$(2).spef,$(BANK_SPEF_$(2))) FLAT_HUB_SPEF=$(if $(8),$(8)/lrm_hub_$(2).spef,$(HUB_SPEF_$(2))) \
	FLAT_TOP_SPEF=$(TOP_SPEF_$(2)) sta -no_init -no_splash -threads $(LEVELS_JOBS) -exit scripts/sta_run.tcl

# Both corners run before the verdict.
define both_corners
	@status=0; \
	timeout $(CHECKS_TIMEOUT) $(call LEVELS_STA,$(1),slow,$(CHECKS_DIR)/$(2)/slow,) || status=1; \
	timeout $(CHECKS_TIMEOUT) $(call LEVELS_STA,$(1),fast,$(CHECKS_DIR)/$(2)/fast,) || status=1; \
	exit $$status
endef

# FLAT TIMING
# Both modes at the slow, typical and fast corners, for the base, B0 and B1
# revisions, run before the verdict. Each mode reads the top's hand-off
# constraints, so that every budget counts from the reference pin that a
# chip timer reads, and makes them first where they are missing. The B0
# top is the base top with the B0 bank, and the B1 top the B0 top with the
# B1 hub.
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
FLAT_REVISIONS ?= base b0 b1
HUB_B1_VIEWS ?= build/lrm_hub/views_b1
FLAT_BANK_VIEWS_b0 := build/lrm_bank/views_eco
FLAT_BANK_VIEWS_b1 := build/lrm_bank/views_eco
FLAT_HUB_VIEWS_b1 := $(HUB_B1_VIEWS)
FLAT_OUT_base := $(CHECKS_DIR)/flat_timing
FLAT_OUT_b0 := $(CHECKS_DIR)/flat_timing_b0
FLAT_OUT_b1 := $(CHECKS_DIR)/flat_timing_b1
flat_timing_run = timeout $(CHECKS_TIMEOUT) $(call LEVELS_STA,scripts/flat_timing.tcl,$(2),$(FLAT_OUT_$(3))/$(1)_$(2),,$(HANDOFF_SDC_$(1)),$(1),$(FLAT_BANK_VIEWS_$(3)),$(FLAT_HUB_VIEWS_$(3))) || status=1;

check-flat-timing: $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)
	@status=0; \
	$(foreach revision,$(FLAT_REVISIONS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_run,$(mode),$(corner),$(revision))))) \
	exit $$status

# A partition's module pin, and a second reference pin for clk taken from
# the flat netlist, each fail against the hand-off constraints. So does a
# worst setup slack of -0.04 ps, which the table prints as -0.0, read on
# constraints that otherwise pass.
check-flat-timing-fails:
	$(call expect_exit,1,flat_timing_module_pin,$(call LEVELS_STA,scripts/flat_timing.tcl,slow,$(CHECKS_DIR)/flat_timing_module_pin,tests/cases/flat_timing_module_pin.sdc,$(HANDOFF_SDC_func)))
	$(call expect_exit,1,flat_timing_other_reference,$(call LEVELS_STA,scripts/flat_timing.tcl,slow,$(CHECKS_DIR)/flat_timing_other_reference,tests/cases/flat_timing_other_reference.sdc,$(HANDOFF_SDC_func)))
	$(call expect_exit,1,flat_timing_small_negative,$(call LEVELS_STA,scripts/flat_timing.tcl,slow,$(CHECKS_DIR)/flat_timing_small_negative,tests/cases/flat_timing_small_negative.sdc,$(HANDOFF_SDC_func)))
	@grep -Eq '^all paths +-0\.0 ' $(CHECKS_DIR)/flat_timing_small_negative.log || { echo "flat_timing_small_negative: worst setup slack not printed as -0.0"; exit 1; }
	@grep -Eq '^worst slack as read, ps: setup -0\.0[0-4]' $(CHECKS_DIR)/flat_timing_small_negative.log || { echo "flat_timing_small_negative: worst setup slack not between -0.05 and 0 ps"; exit 1; }
	@! grep -Eq '^(sdc|check_setup|unclocked): ' $(CHECKS_DIR)/flat_timing_small_negative.log || { echo "flat_timing_small_negative: its constraints did not read cleanly"; exit 1; }

# CROSSING PATHS
# The top's timing on the partitions' views against flat timing, pin by
# partition pin: setup at the slow corner, hold at the fast one. The top is
# read as its sign-off session reads it, and flat timing with the hand-off
# constraints. A pair in which the top reads more than CROSSING_LIMIT ps
# kinder than flat fails.
CROSSING_DIR := $(CHECKS_DIR)/crossing
CROSSING_COUNT ?= 20
CROSSING_LIMIT ?= 5
# $(1) corner, $(2) output, $(3) extra constraints for the top
CROSSING_TOP = env CROSSING_CORNER=$(1) CROSSING_BANK_LIB=build/lrm_bank/views/lrm_bank_$(1).lib \
	CROSSING_HUB_LIB=build/lrm_hub/views/lrm_hub_$(1).lib CROSSING_TOP_DB=$(TOP_DATABASE) \
	CROSSING_TOP_SPEF=$(TOP_SPEF_$(1)) CROSSING_OUT=$(2) CROSSING_EXTRA_SDC=$(3) \
	openroad -no_init -no_splash -threads 1 -exit scripts/crossing_top.tcl
# $(1) name of the top's run, $(2) its setup and hold tables
CROSSING_COMPARE = $(CHECKS_PYTHON) scripts/crossing_compare.py --count $(CROSSING_COUNT) --limit $(CROSSING_LIMIT) \
	--setup $(word 1,$(2)) $(CROSSING_DIR)/flat_slow.tsv --hold $(word 2,$(2)) $(CROSSING_DIR)/flat_fast.tsv \
	--table $(CROSSING_DIR)/$(1).txt

# The partitions' views are inputs here, never rebuilt by this rule. The
# top's hand-off constraints are made first, as the flat check needs them.
$(CROSSING_DIR)/flat_%.tsv: scripts/crossing_flat.tcl scripts/crossing_slacks.tcl scripts/flat_design.tcl $(HANDOFF_SDC_func)
	@mkdir -p $(CROSSING_DIR)
	timeout $(CHECKS_TIMEOUT) env CROSSING_OUT=$@.part $(call LEVELS_STA,scripts/crossing_flat.tcl,$*,$(CROSSING_DIR),,$(HANDOFF_SDC_func))
	mv $@.part $@

check-crossing-timing: $(CROSSING_DIR)/flat_slow.tsv $(CROSSING_DIR)/flat_fast.tsv
	timeout $(CHECKS_TIMEOUT) $(call CROSSING_TOP,slow,$(CROSSING_DIR)/top_slow.tsv,)
	timeout $(CHECKS_TIMEOUT) $(call CROSSING_TOP,fast,$(CROSSING_DIR)/top_fast.tsv,)
	$(call CROSSING_COMPARE,top,$(CROSSING_DIR)/top_slow.tsv $(CROSSING_DIR)/top_fast.tsv)

check-crossing-timing-fails: $(CROSSING_DIR)/flat_slow.tsv $(CROSSING_DIR)/flat_fast.tsv
	$(call expect_exit,1,crossing_timing_kind,sh -c '$(call CROSSING_TOP,slow,$(CROSSING_DIR)/kind_slow.tsv,tests/cases/crossing_timing_kind.sdc) \
	  && $(call CROSSING_TOP,fast,$(CROSSING_DIR)/kind_fast.tsv,tests/cases/crossing_timing_kind.sdc) \
	  && $(call CROSSING_COMPARE,kind,$(CROSSING_DIR)/kind_slow.tsv $(CROSSING_DIR)/kind_fast.tsv)')

# CLOCK TREE
check-clock-tree:
	$(call both_corners,scripts/clock_tree.tcl,clock_tree)

check-clock-tree-fails:
	$(call expect_exit,1,clock_tree_gates_cut,$(call LEVELS_STA,scripts/clock_tree.tcl,slow,$(CHECKS_DIR)/clock_tree_gates_cut,tests/cases/clock_tree_gates_cut.sdc))

# UTILIZATION AND CHANNELS
UTILIZATION = openroad -exit -no_init -no_splash -threads 1 -python scripts/utilization.py

check-utilization:
	timeout $(CHECKS_TIMEOUT) $(UTILIZATION) --partition lrm_bank=$(BANK_PLACED),$(BANK_DATABASE) \
	  --partition lrm_hub=$(HUB_PLACED),$(HUB_DATABASE) --top $(TOP_DATABASE)

check-utilization-fails:
	$(call expect_exit,1,utilization_overfull,$(UTILIZATION) --partition lrm_bank=tests/cases/utilization_overfull.def)

# IDLE POWER
# The netlist simulation is built once and kept until its sources change.
IDLE_POWER = $(CHECKS_PYTHON) scripts/idle_power.py $(TOP_NETLIST) --sub lrm_bank=$(BANK_NETLIST) \
	--sub lrm_hub=$(HUB_NETLIST) --spef lrm_bank=$(BANK_SPEF_slow) --spef lrm_hub=$(HUB_SPEF_slow) \
	--spef lrm_top=$(TOP_SPEF_slow) --jobs $(LEVELS_JOBS)

check-idle-power:
	timeout 7200 $(IDLE_POWER)

# The B0 revision on its own final netlists: the frozen top and hub with the
# B0 bank's netlist and extraction, against its own sustained run, with the
# bench of the patched tree, whose checker expects the B0 tie rule.
check-idle-power-eco: $(BUILD)/eco_src/.patched
	timeout 7200 $(CHECKS_PYTHON) scripts/idle_power.py $(TOP_NETLIST) --sub lrm_bank=$(ECO_VIEWS)/lrm_bank.v \
	  --sub lrm_hub=$(HUB_NETLIST) --spef lrm_bank=$(ECO_VIEWS)/lrm_bank_slow.spef --spef lrm_hub=$(HUB_SPEF_slow) \
	  --spef lrm_top=$(TOP_SPEF_slow) --jobs $(LEVELS_JOBS) --name eco --work build/checks/idle_power_eco --bench-root $(ECO_SRC)

# The B1 revision: the B0 bank and the B1 hub, with the bench of the B1
# tree, whose timer holds while the release link is down.
check-idle-power-b1: $(BUILD)/b1_src/.patched
	timeout 7200 $(CHECKS_PYTHON) scripts/idle_power.py $(TOP_NETLIST) --sub lrm_bank=$(ECO_VIEWS)/lrm_bank.v \
	  --sub lrm_hub=$(HUB_B1_VIEWS)/lrm_hub.v --spef lrm_bank=$(ECO_VIEWS)/lrm_bank_slow.spef --spef lrm_hub=$(HUB_B1_VIEWS)/lrm_hub_slow.spef \
	  --spef lrm_top=$(TOP_SPEF_slow) --jobs $(LEVELS_JOBS) --name b1 --work build/checks/idle_power_b1 --bench-root $(B1_SRC)

check-idle-power-fails:
	$(call expect_exit,1,idle_power_gates_open,$(IDLE_POWER) --name gates_open --idle-plusargs tests/cases/idle_power_gates_open.txt)

.PHONY: check-flat-timing check-flat-timing-fails check-crossing-timing check-crossing-timing-fails check-clock-tree check-clock-tree-fails \
	check-utilization check-utilization-fails check-idle-power check-idle-power-eco check-idle-power-b1 check-idle-power-fails
