# FLAGSTONE-VPU build: tests, synthesis, layout, checks and sign-off
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

include tools/tools.mk

LEVELS = vpu_lane_group vpu_permute vpu_top
PARTITIONS = vpu_lane_group vpu_permute

design_vpu_top = design.json
design_vpu_lane_group = designs/vpu_lane_group.json
design_vpu_permute = designs/vpu_permute.json
macros_vpu_lane_group = fakeram_256x64
macros_vpu_permute = fakeram_256x128
boxes_vpu_top = vpu_lane_group vpu_permute
resets_vpu_top = rst_n hresetn
resets_vpu_lane_group = rst_n
resets_vpu_permute = rst_n

SYNTH_DIR = build/synth
synth_netlist = $(SYNTH_DIR)/$(1)/$(1).v

# Layout stages; they read the synthesized netlists and give PLACED_DEF_<level>, CI_NETLIST_<level>
# and VIEW_LIB_<partition>
-include flow/layout.mk
-include flow/pictures.mk

# The project's own checks of the targets that sign-off does not measure
-include checks.mk

# RTL file list of a level, as its design JSON names it
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# A stamp keeps the sha256 sums of a stage's inputs and its command. It is rewritten only when
# they change, so a stage is redone for a change of content and never for a change of date.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Tests
TEST_DIR = build/test

.PHONY: test
test:
	@mkdir -p $(TEST_DIR)
	@shopt -s nullglob; names=(); pids=(); \
	start() { \
	  local name=$$1; shift; names+=("$$name"); \
	  ( begin=$$SECONDS; status=0; "$$@" > $(TEST_DIR)/$$name.log 2>&1 || status=$$?; \
	    echo $$((SECONDS - begin)) > $(TEST_DIR)/$$name.seconds; exit $$status ) & \
	  pids+=($$!); \
	}; \
	start model $(PYTHON) -m pytest -q tests/model; \
	if [ -d tests/checks ]; then start checks $(PYTHON) -m pytest -q tests/checks; fi; \
	units=(tests/unit/run_*.sh); \
	if [ $${#units[@]} -eq 0 ]; then start unit false; fi; \
	for script in "$${units[@]}"; do start $$(basename $$script .sh | sed 's/^run_/unit_/') bash $$script; done; \
	start bench bash tests/bench/run.sh; \
	for script in tests/bench/run_*.sh; do start $$(basename $$script .sh | sed 's/^run_/bench_/') bash $$script; done; \
	start bench_four_state bash tools/four_state_check.sh; \
	passed=0; failed=0; missed=""; \
	for index in "$${!names[@]}"; do \
	  name=$${names[$$index]}; \
	  if wait $${pids[$$index]}; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$(cat $(TEST_DIR)/$$name.seconds) s)"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$name"; \
	    echo "FAIL $$name ($$(cat $(TEST_DIR)/$$name.seconds) s), last lines of $(TEST_DIR)/$$name.log:"; \
	    tail -n 15 $(TEST_DIR)/$$name.log | sed 's/^/    /'; \
	  fi; \
	done; \
	[ -z "$$missed" ] || echo "missed:$$missed"; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Synthesis, each level as its own top; the top takes the partitions as black boxes with their
# slow timing views, so its synthesis waits for the partitions' layouts. Were the views optional,
# a clean build would synthesize the top without them and lay out a different netlist.
synth_libs = $(foreach macro,$(macros_$(1)),$(call MACRO_LIB,$(macro))) $(foreach box,$(boxes_$(1)),$(VIEW_LIB_$(box)))
synth_lefs = $(foreach macro,$(macros_$(1)),$(call MACRO_LEF,$(macro)))
synth_command = $(call synthesize,$(1),$(SYNTH_DIR)/$(1)/files.f,flow/constraints/$(1).sdc,$(SYNTH_DIR)/$(1),$(call synth_libs,$(1)),$(call synth_lefs,$(1)),$(boxes_$(1)),$(resets_$(1)))

define synth_rules
$(SYNTH_DIR)/$(1)/files.f: FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(design_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$(1)/inputs.sha256: $(SYNTH_DIR)/$(1)/files.f $(foreach box,$(boxes_$(1)),$(VIEW_LIB_$(box))) FORCE
	$$(call write_stamp,$(design_$(1)) $$(call design_files,$(design_$(1))) flow/constraints/$(1).sdc tools/synth.tcl $(foreach box,$(boxes_$(1)),$(VIEW_LIB_$(box))),$$(call synth_command,$(1)) $$(synth_version))

$(call synth_netlist,$(1)): $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis of $(1)"
	@start=$$$$SECONDS; $$(call synth_command,$(1)) || { tail -n 30 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }; \
	  echo "$(1): synthesized in $$$$((SECONDS - start)) s, $(SYNTH_DIR)/$(1)/results.txt"

.PHONY: synth-$(1)
synth-$(1): $(call synth_netlist,$(1))
	@cat $(SYNTH_DIR)/$(1)/results.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(foreach level,$(LEVELS),synth-$(level))

# Early sign-off: constraints and taps before routing, on a partition's placed DEF where the layout
# has one, else on the synthesized netlist. The top is judged on its netlist, which needs no views.
EARLY_DIR = build/early
early_input = $(if $(and $(filter $(1),$(PARTITIONS)),$(wildcard $(PLACED_DEF_$(1)))),$(PLACED_DEF_$(1)),$(call synth_netlist,$(1)))

# The top takes the partitions' views only once all three corners exist; before that it is judged
# without them, as sign-off allows for a block that has no views yet
VIEW_CORNERS = slow typical fast
partition_views = $(foreach box,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/$(box)/$(box)_$(corner).lib))
early_options_vpu_top = $(if $(filter-out $(wildcard $(partition_views)),$(partition_views)),-D views=$(EARLY_DIR)/no-views)
early_views_vpu_top = $(if $(early_options_vpu_top),,$(partition_views))

define early_rules
.PHONY: early-$(1)
early-$(1): $$(call early_input,$(1)) $$(early_views_$(1))
	@mkdir -p $(EARLY_DIR)
	@echo "early sign-off of $(1) on $$<"
	@$(if $(early_options_$(1)),echo "early sign-off of $(1): the partitions' views are incomplete and left out")
	@$(call signoff_run,signoff/$(1).toml,--early $$< $(early_options_$(1))) > $(EARLY_DIR)/$(1).log 2>&1 || { tail -n 40 $(EARLY_DIR)/$(1).log; exit 1; }
	@tail -n 1 $(EARLY_DIR)/$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

.PHONY: early
early: $(foreach level,$(LEVELS),early-$(level))

# Equivalence of the lane group's last CI netlist with its RTL
include tools/equivalence.mk

# Whole sign-off of every level, partitions first. The layout's last stage of a level gives the
# files that its configuration names (FINAL_<level>); without them the run fails on what is missing.
SIGNOFF_DIR = build/signoff-runs

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(call synth_netlist,$(1)) $(FINAL_$(1))
	@mkdir -p $(SIGNOFF_DIR)
	@echo "sign-off of $(1)"
	@$(call signoff_run,signoff/$(1).toml) > $(SIGNOFF_DIR)/$(1).log 2>&1 || { tail -n 60 $(SIGNOFF_DIR)/$(1).log; exit 1; }
	@tail -n 1 $(SIGNOFF_DIR)/$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

signoff-vpu_top: signoff-vpu_lane_group signoff-vpu_permute

# The release: every level signed off, the own checks, then the hand-off views and their check
.PHONY: signoff
signoff:
	@bash tools/preflight.sh
	@$(MAKE) --no-print-directory signoff-vpu_top
	@$(MAKE) --no-print-directory checks
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory checks-handoff

# Sign-off configurations
.PHONY: validate lock
validate:
	@for file in signoff/*.toml; do $(SIGNOFF) validate $$file; done

lock:
	$(SIGNOFF) lock

.PHONY: ci
ci:
	bash .ci/run

-include flow/handoff.mk
-include flow/handoff_check.mk
