# Release 1.2 ECO: patched copies of rtl/ and tb/, design JSONs, reference netlists and unit tests
ECO_DIR = build/eco
ECO_RTL = $(ECO_DIR)/rtl
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
eco_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --silent

# Copy of a source folder with patches applied: $(call eco_copy,FOLDER,PATCHES). The copy is
# made aside and moved in whole, so a patch that fails to apply leaves the last good copy.
define eco_copy
@rm -rf $(ECO_DIR)/copy
@mkdir -p $(ECO_DIR)/copy
@cp -r $(1) $(ECO_DIR)/copy/$(1)
@for file in $(2); do \
  $(eco_patch) -d $(ECO_DIR)/copy < $$file || { echo "eco: $$file does not apply to $(1)/"; exit 1; }; \
done
@rm -rf $(ECO_DIR)/$(1)
@mv $(ECO_DIR)/copy/$(1) $(ECO_DIR)/$(1)
@rmdir $(ECO_DIR)/copy
@echo "eco: $(ECO_DIR)/$(1) patched with $(2)"
endef

# Patched copy of rtl/, redone only when rtl/ or a patch changes
$(ECO_DIR)/rtl.sha256: FORCE
	$(call write_stamp,$(sort $(wildcard rtl/*)) $(ECO_PATCHES),cp -r rtl; $(eco_patch))

$(ECO_DIR)/rtl.patched: $(ECO_DIR)/rtl.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	$(call eco_copy,rtl,$(ECO_PATCHES))
	@touch $@

# Design JSONs of the ECO, the release's with every rtl/ path in the patched copy
eco_design = $(ECO_DIR)/$(design_$(1))

define eco_design_rules
$(call eco_design,$(1)): $(design_$(1)) eco/design_json.py $(ECO_DIR)/rtl.patched
	@$(PYTHON) eco/design_json.py --rtl $(ECO_RTL) $(design_$(1)) $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eco_design_rules,$(level))))

.PHONY: eco-rtl
eco-rtl: $(foreach level,$(LEVELS),$(call eco_design,$(level)))

# Reference netlists for the equivalence check of the ECO layouts. Binding SYNTH_DIR for one
# expansion of the release's synth_command gives exactly its command, with the ECO's file list and
# output folder. The top reads the release partitions' slow views, as the release synthesis does.
eco_synth_netlist = $(ECO_SYNTH_DIR)/$(1)/$(1).v
eco_synth_command = $(foreach SYNTH_DIR,$(ECO_SYNTH_DIR),$(call synth_command,$(1)))

define eco_synth_rules
$(ECO_SYNTH_DIR)/$(1)/files.f: $(call eco_design,$(1)) FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(call eco_design,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_SYNTH_DIR)/$(1)/inputs.sha256: $(ECO_SYNTH_DIR)/$(1)/files.f $(foreach box,$(boxes_$(1)),$(VIEW_LIB_$(box))) FORCE
	$$(call write_stamp,$(call eco_design,$(1)) $$(call design_files,$(call eco_design,$(1))) flow/constraints/$(1).sdc tools/synth.tcl $(foreach box,$(boxes_$(1)),$(VIEW_LIB_$(box))),$$(call eco_synth_command,$(1)) $$(synth_version))

$(call eco_synth_netlist,$(1)): $(ECO_SYNTH_DIR)/$(1)/inputs.sha256
	@echo "ECO synthesis of $(1)"
	@start=$$$$SECONDS; $$(call eco_synth_command,$(1)) || { tail -n 30 $(ECO_SYNTH_DIR)/$(1)/synth.log; exit 1; }; \
	  echo "$(1): synthesized in $$$$((SECONDS - start)) s, $(ECO_SYNTH_DIR)/$(1)/results.txt"

.PHONY: eco-synth-$(1)
eco-synth-$(1): $(call eco_synth_netlist,$(1))
	@cat $(ECO_SYNTH_DIR)/$(1)/results.txt
endef
$(foreach level,$(LEVELS),$(eval $(call eco_synth_rules,$(level))))

.PHONY: eco-synth
eco-synth: $(foreach level,$(LEVELS),eco-synth-$(level))

# Unit testbenches of the clock gates, with the ECO's test changes, run on the patched RTL. Their
# run scripts are copied beside the copies of rtl/ and tb/, where they look for both.
ECO_TB_PATCHES = $(sort $(wildcard eco/tb/*.patch))
eco_unit_scripts = $(shell grep -l vpu_clock_gate tests/unit/run_*.sh)

$(ECO_DIR)/tb.sha256: FORCE
	$(call write_stamp,$(sort $(shell find tb -type f)) $(ECO_TB_PATCHES) $(eco_unit_scripts),cp -r tb; $(eco_patch); cp $(eco_unit_scripts))

$(ECO_DIR)/tb.patched: $(ECO_DIR)/tb.sha256
	$(call eco_copy,tb,$(ECO_TB_PATCHES))
	@mkdir -p $(ECO_DIR)/tests/unit
	@cp $(eco_unit_scripts) $(ECO_DIR)/tests/unit/
	@touch $@

.PHONY: eco-test
eco-test: $(ECO_DIR)/rtl.patched $(ECO_DIR)/tb.patched
	@for script in $(eco_unit_scripts); do \
	  echo "eco: $$script on the patched RTL"; \
	  bash $(ECO_DIR)/$$script || exit 1; \
	done

# Sign-off of the ECO at every level, partitions first. The top's ECO configuration takes the
# partitions' ECO views and the reports of their ECO runs.
define eco_signoff_rules
.PHONY: signoff-$(1)_eco
signoff-$(1)_eco: $(call eco_synth_netlist,$(1)) $(ECO_DIR)/$(1)/final.gds $(call eco_design,$(1))
	@mkdir -p $$(SIGNOFF_DIR)
	@echo "sign-off of $(1)_eco"
	@$(call signoff_run,signoff/$(1)_eco.toml) > $$(SIGNOFF_DIR)/$(1)_eco.log 2>&1 || { tail -n 60 $$(SIGNOFF_DIR)/$(1)_eco.log; exit 1; }
	@tail -n 1 $$(SIGNOFF_DIR)/$(1)_eco.log
endef
$(foreach level,$(LEVELS),$(eval $(call eco_signoff_rules,$(level))))

signoff-vpu_top_eco: signoff-vpu_lane_group_eco signoff-vpu_permute_eco eco-views

# The project's own checks on the ECO layouts, the capture check on them and on release 1.1's
# (which must miss every fault), the scan_en timing at the shift clock, and the unit testbenches
# on the patched RTL
ECO_CHECKS = CHECKS_LAYOUT_DIR=$(ECO_DIR) CHECKS_RUN_SUFFIX=_eco CHECKS_FLAT_OUT=build/checks/flat_eco \
  CHECKS_CAPTURE_OUT=build/checks/capture_eco CHECKS_SCAN_EN_OUT=build/checks/scan_en_eco

.PHONY: eco-checks
eco-checks:
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) checks-levels checks-floorplan-layouts checks-bumps checks-ir-sum \
	  checks-capture checks-scan-en-timing
	@$(MAKE) --no-print-directory checks-capture-release CHECKS_RELEASE_DIR=$(LAYOUT_DIR)
	@$(MAKE) --no-print-directory eco-test
