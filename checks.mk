# The project's own checks of the targets that sign-off does not measure: SLVT share, functional
# SRAM paths, the macros' clock arrival, scan shift, flat timing, utilization and chain lengths,
# shuffle latency, the four-state reset check, the bump sources, the IR drop summed over both
# levels, scan capture through the clock gates, the scan_en timing record and the unit's power. Each reads the level's latest layout (final.*, else 8_placed.*) and
# prints one line with its figure and PASS or FAIL.
PYTHON ?= python3
CHECKS_LEVELS = vpu_lane_group vpu_permute vpu_top
CHECKS_PARTITIONS = vpu_lane_group vpu_permute
CHECKS_TOP = vpu_top
CHECKS_LAYOUT_DIR ?= build

check_file = $(firstword $(wildcard $(CHECKS_LAYOUT_DIR)/$(1)/final.$(2)) $(CHECKS_LAYOUT_DIR)/$(1)/8_placed.$(2))

# Inputs of each level. Parasitics are read from a routed level's SPEF and estimated from the
# placement of any other.
define check_inputs
CHECK_DEF_$(1) ?= $$(call check_file,$(1),def)
CHECK_NETLIST_$(1) ?= $$(call check_file,$(1),v)
CHECK_SPEF_$(1) ?= $$(wildcard $(CHECKS_LAYOUT_DIR)/$(1)/final.spef)
CHECK_CHAINS_$(1) ?= $(CHECKS_LAYOUT_DIR)/$(1)/scan_chains.txt
CHECK_LEF_$(1) ?= $(CHECKS_LAYOUT_DIR)/$(1)/$(1).lef
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call check_inputs,$(level))))

check_parts_slvt = $(foreach part,$(CHECKS_PARTITIONS),--part $(part)=$(CHECK_DEF_$(part)))
check_parts_scan = $(foreach part,$(CHECKS_PARTITIONS),--part $(part) $(CHECK_NETLIST_$(part)) $(CHECK_CHAINS_$(part)))
check_flat_level = --netlist $(1)=$(CHECK_NETLIST_$(1)) $(if $(CHECK_SPEF_$(1)),--spef $(1)=$(CHECK_SPEF_$(1)),--def $(1)=$(CHECK_DEF_$(1)))

.PHONY: checks checks-test $(foreach level,$(CHECKS_LEVELS),checks-$(level) checks-slvt-$(level) checks-scan-$(level))
.PHONY: $(foreach part,$(CHECKS_PARTITIONS),checks-sram-$(part) checks-macro-clocks-$(part)) checks-flat checks-shuffle checks-four-state
.PHONY: checks-bumps checks-ir-sum checks-capture checks-capture-release checks-scan-en-timing checks-power

# SLVT share; the top also counts the whole unit, each partition once an instance
$(foreach part,$(CHECKS_PARTITIONS),checks-slvt-$(part)): checks-slvt-%:
	@$(PYTHON) scripts/check_slvt.py $* $(CHECK_DEF_$*)

checks-slvt-$(CHECKS_TOP):
	@$(PYTHON) scripts/check_slvt.py $(CHECKS_TOP) $(CHECK_DEF_$(CHECKS_TOP)) $(check_parts_slvt)

# Functional SRAM paths at the slow corner, with the collars
$(foreach part,$(CHECKS_PARTITIONS),checks-sram-$(part)): checks-sram-%:
	@bash scripts/check_sram_paths.sh $* $(CHECK_DEF_$*) $(CHECK_SPEF_$*)

# Clock arrival at the SRAM macros against their pin and read registers at SS and FF, a record from
# the routed layout (fails only where it cannot measure)
$(foreach part,$(CHECKS_PARTITIONS),checks-macro-clocks-$(part)): checks-macro-clocks-%:
	@mkdir -p build/checks/$*
	@for corner in SS FF; do \
	  suffix=$$([ $$corner = SS ] || echo _$$corner); \
	  CORNER=$$corner LEVEL=$* DEF_FILE=$(realpath $(CHECK_DEF_$*)) SDC_FILE=$(realpath flow/constraints/$*.sdc) \
	    SPEF_FILE=$(realpath $(CHECK_SPEF_$*)) REPORT_FILE=build/checks/$*/macro_clocks$$suffix.txt \
	    PLATFORM_DIR=$${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7 \
	    openroad -no_init -no_splash -threads 4 -exit scripts/macro_clocks.tcl > build/checks/$*/macro_clocks$$suffix.log 2>&1; \
	  grep '^Macro clocks ' build/checks/$*/macro_clocks$$suffix.log \
	    || { echo "Macro clocks $* $$corner: FAIL, no result, see build/checks/$*/macro_clocks$$suffix.log"; exit 1; }; \
	done

# Scan shift through every chain; at the top, through the partitions' netlists
$(foreach part,$(CHECKS_PARTITIONS),checks-scan-$(part)): checks-scan-%:
	@$(PYTHON) scripts/scan_shift_sim/run.py $* $(CHECK_NETLIST_$*) $(CHECK_CHAINS_$*)

checks-scan-$(CHECKS_TOP):
	@$(PYTHON) scripts/scan_shift_sim/run.py $(CHECKS_TOP) $(CHECK_NETLIST_$(CHECKS_TOP)) \
	  $(CHECK_CHAINS_$(CHECKS_TOP)) $(check_parts_scan)

# Flat timing of the top with every partition instance, each net across a partition pin
# joined into one parasitic network
CHECKS_FLAT_OUT ?= build/checks/flat
checks-flat:
	@$(PYTHON) scripts/flat_timing.py $(CHECKS_TOP) $(foreach level,$(CHECKS_LEVELS),$(call check_flat_level,$(level))) \
	  $(foreach part,$(CHECKS_PARTITIONS),--lef $(CHECK_LEF_$(part))) --out $(CHECKS_FLAT_OUT)

# scan_en setup and hold at every clock gate and scan flop at the shift clock, with scan_en free,
# from the routed final.* of each level. It is a record and fails only where it cannot measure, never
# on a slack. Release 1.1's gates took scan_en through an OR with test_mode, and such a netlist
# needs CHECKS_SCAN_EN_OPTIONS=--free-test-mode.
CHECKS_SCAN_EN_OUT ?= build/checks/scan_en
CHECKS_SCAN_EN_OPTIONS ?=
checks-scan-en-timing:
	@$(PYTHON) scripts/scan_en_timing.py $(CHECKS_LAYOUT_DIR) --top $(CHECKS_TOP) \
	  $(foreach part,$(CHECKS_PARTITIONS),--part $(part)) --out $(CHECKS_SCAN_EN_OUT) $(CHECKS_SCAN_EN_OPTIONS)

# Every check of a level runs, and the level fails if any of them does
checks_of = checks-slvt-$(1) checks-scan-$(1) $(if $(filter $(1),$(CHECKS_PARTITIONS)),checks-sram-$(1) checks-macro-clocks-$(1),checks-flat)

$(foreach level,$(CHECKS_LEVELS),checks-$(level)): checks-%:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(call checks_of,$*)

# The top's IR sources against its bump map and straps, and each bump's current in the
# bump-fed analysis of the top's sign-off run. CHECKS_RUN_SUFFIX reads the runs of a variant.
CHECKS_SIGNOFF_DIR ?= build/signoff
CHECKS_RUN_SUFFIX ?=
check_run = $(CHECKS_SIGNOFF_DIR)/$(1)$(CHECKS_RUN_SUFFIX)
checks-bumps:
	@$(PYTHON) scripts/bump_sources.py check signoff/vpu_top.sources.toml --def $(CHECK_DEF_$(CHECKS_TOP))
	@$(PYTHON) scripts/bump_currents.py --top $(call check_run,$(CHECKS_TOP)) --out build/checks/bump_currents$(CHECKS_RUN_SUFFIX).csv

# Static drop of the top at each partition's supply pins plus the partition's own, per rail
checks-ir-sum:
	@$(PYTHON) scripts/check_ir_sum.py --top $(call check_run,$(CHECKS_TOP)) --def $(CHECK_DEF_$(CHECKS_TOP)) \
	  $(foreach part,$(CHECKS_PARTITIONS),--part $(part)=$(call check_run,$(part)))

# Bank read to destination bank write, in the permute partition's bench
checks-shuffle:
	@bash tests/unit/run_permute.sh

# No control output unknown after reset
checks-four-state:
	@bash tools/four_state_check.sh

# Scan capture through the logic clock gates of the whole unit: each gate's enable stuck at 0 and
# at 1 must change what the chains unload
CHECKS_CAPTURE_OUT ?= build/checks/capture
checks-capture:
	@bash tools/capture_check.sh $(CHECKS_LAYOUT_DIR) $(CHECKS_CAPTURE_OUT)

# The same netlists with every logic gate's SE held at 1 through capture, as release 1.1's
# test_mode did, which passes only where every fault is missed
CHECKS_CAPTURE_RELEASE_OUT ?= build/checks/capture_release
checks-capture-release:
	@bash tools/capture_check.sh --hold-test-enable $(CHECKS_LAYOUT_DIR) $(CHECKS_CAPTURE_RELEASE_OUT)

# Area by cell class and by floorplan region of a level's final layout in CHECKS_LAYOUT_DIR. The
# regions come from the floorplan settings in AREA_FLOORPLAN_DIR, which must be those of that
# layout (the script stops on another die or macro place).
AREA_FLOORPLAN_DIR ?= flow/floorplan
AREA_OUT ?= build/checks
.PHONY: $(foreach level,$(CHECKS_LEVELS),area-table-$(level))
$(foreach level,$(CHECKS_LEVELS),area-table-$(level)): area-table-%:
	@mkdir -p $(AREA_OUT)
	@test -f $(CHECKS_LAYOUT_DIR)/$*/final.odb || { echo "area table $*: FAIL, no $(CHECKS_LAYOUT_DIR)/$*/final.odb"; exit 1; }
	@LEVEL=$* ODB_FILE=$(CHECKS_LAYOUT_DIR)/$*/final.odb FLOORPLAN_DIR=$(AREA_FLOORPLAN_DIR) AREA_FILE=$(AREA_OUT)/area_$*.txt \
	  $(PNR) -threads 2 -exit scripts/area_table.tcl > $(AREA_OUT)/area_$*.log 2>&1 \
	  || { tail -n 5 $(AREA_OUT)/area_$*.log; exit 1; }
	@tail -n 1 $(AREA_OUT)/area_$*.txt

# The floorplan check on each level's latest layout in CHECKS_LAYOUT_DIR
.PHONY: checks-floorplan-layouts
checks-floorplan-layouts:
	@failed=""; \
	for level in $(CHECKS_LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --def $(CHECKS_LAYOUT_DIR)/$$level/final.def || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "checks-floorplan-layouts: failed:$$failed"; exit 1; }

# Every check of every level
.PHONY: checks-levels
checks-levels:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(foreach level,$(CHECKS_LEVELS),$(call checks_of,$(level)))

# The floorplan check holds each placed level to its utilization, keep-outs, pins and chain lengths
checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(foreach level,$(CHECKS_LEVELS),$(call checks_of,$(level))) \
	  check-floorplan checks-shuffle checks-four-state checks-bumps checks-ir-sum checks-capture checks-capture-release \
	  checks-scan-en-timing checks-power $(foreach level,$(CHECKS_LEVELS),area-table-$(level))

# Power over the workload, the idle tail and a whole March C- run at every level, from the power
# configurations (the IR analysis's SRAM additions left out), two runs at a time; then the unit's
# table against the release targets and each macro's duty. The top's runs count the partitions from
# their whole sign-off runs, which must come first.
POWER_OUT ?= build/power
POWER_RUNS = $(foreach level,$(CHECKS_LEVELS),$(foreach window,workload idle mbist,$(level)-$(window)))
.PHONY: checks-power
checks-power:
	@mkdir -p $(POWER_OUT)
	@printf '%s\n' $(POWER_RUNS) | xargs -P 2 -I RUN sh -c \
	  'config=signoff/power/$$(echo RUN | tr - _).toml; \
	   $(SIGNOFF) run $$config -j 4 --only power --out $(POWER_OUT)/RUN > $(POWER_OUT)/RUN.log 2>&1; \
	   echo "power run RUN: $$(tail -n 1 $(POWER_OUT)/RUN.log)"'
	@$(PYTHON) scripts/power_table.py $(POWER_OUT)
	@$(PYTHON) scripts/macro_duty.py $(POWER_OUT)
	@$(PYTHON) scripts/macro_duty.py $(POWER_OUT) --window mbist

# The checks' own tests, on small inputs that each must pass or fail
checks-test:
	$(PYTHON) -m pytest -q tests/checks
