# Hand-off views of every level, collected in one folder for chip integration
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT_DIR ?= $(LAYOUT_DIR)
HANDOFF_WORK ?= $(HANDOFF_DIR).work
HANDOFF_MODES = func mbist shift
HANDOFF_CORNERS = slow typical fast

# Files of the repository (constraints, budgets, pin order and BIST map) come from the working tree,
# or from HANDOFF_COMMIT where the layouts were built at an older commit
HANDOFF_COMMIT ?=
ifeq ($(HANDOFF_COMMIT),)
handoff_source = $(1)
handoff_source_name = $(1)
else
handoff_source = $(HANDOFF_WORK)/source/$(1)
handoff_source_name = $(1) at commit $(HANDOFF_COMMIT)

$(HANDOFF_WORK)/source/%: FORCE
	@mkdir -p $(@D)
	@git show $(HANDOFF_COMMIT):$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif
handoff_sdc = $(call handoff_source,flow/constraints/$(1).sdc)

# The headers name the commit, so they are written again when it changes
$(HANDOFF_WORK)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff_layout = $(HANDOFF_LAYOUT_DIR)/$(1)
handoff_lefs = $(LAYOUT_SC_LEFS) $(foreach macro,$(macros_$(1)),$(call MACRO_LEF,$(macro))) \
  $(foreach box,$(boxes_$(1)),$(call handoff_layout,$(box))/$(box).lef)
handoff_libs = $(call layout_corner_libs,$(2)) $(foreach macro,$(macros_$(1)),$(call MACRO_LIB,$(macro))) \
  $(foreach box,$(boxes_$(1)),$(call handoff_layout,$(box))/$(box)_$(2).lib)

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff_copies = $(foreach file,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef, \
  $(HANDOFF_DIR)/$(1)/$(file))
HANDOFF_SHARED = $(foreach file,vpu_top.pins bist_groups.csv budgets.csv budgets.rst,$(HANDOFF_DIR)/$(file))
HANDOFF_FILES = $(foreach level,$(LEVELS),$(call handoff_copies,$(level)) $(call handoff_sdc_files,$(level))) \
  $(HANDOFF_SHARED)

define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Views of a level, copied under the names that integration expects
define handoff_views
$(call handoff_copy,$(call handoff_layout,$(1))/final.gds,$(HANDOFF_DIR)/$(1)/$(1).gds)
$(call handoff_copy,$(call handoff_layout,$(1))/$(1).lef,$(HANDOFF_DIR)/$(1)/$(1).lef)
$(call handoff_copy,$(call handoff_layout,$(1))/final.v,$(HANDOFF_DIR)/$(1)/$(1).v)
$(call handoff_copy,$(call handoff_layout,$(1))/final.spef,$(HANDOFF_DIR)/$(1)/$(1).spef)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(call handoff_layout,$(1))/$(1)_$(corner).lib,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib))
endef

# One timer session per level, mode and corner writes the constraints back with every variable
# and procedure evaluated, and the arrival at each reference pin
define handoff_written
$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).tsv: $(call handoff_layout,$(1))/final.def $(call handoff_layout,$(1))/final.spef \
    $(foreach box,$(boxes_$(1)),$(call handoff_layout,$(box))/$(box).lef $(call handoff_layout,$(box))/$(box)_$(3).lib) \
    $(call handoff_sdc,$(1)) scripts/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "handoff $(1): constraints of $(2) at $(3)"
	@LAYOUT=$(call handoff_layout,$(1)) MODE=$(2) SDC_FILE=$(call handoff_sdc,$(1)) OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3) \
	  TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef LEFS="$(strip $(call handoff_lefs,$(1)))" \
	  LIBS="$(strip $(call handoff_libs,$(1),$(3)))" \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/handoff/write_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).log; exit 1; }
	@test -s $$@
endef

define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(corner).tsv) \
    $(call handoff_sdc,$(1)) $(HANDOFF_WORK)/commit.txt scripts/handoff/resolve_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff/resolve_sdc.py --level $(1) --mode $(2) --source $(call handoff_sdc,$(1)) \
	  --source-name "$(call handoff_source_name,flow/constraints/$(1).sdc)" \
	  --written $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(corner)) --out $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_written,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Pin order of the north edge, BIST map and budgets
$(eval $(call handoff_copy,$(call handoff_source,flow/pins/vpu_top.pins),$(HANDOFF_DIR)/vpu_top.pins))
$(eval $(call handoff_copy,$(call handoff_source,handoff/bist_groups.csv),$(HANDOFF_DIR)/bist_groups.csv))
$(eval $(call handoff_copy,$(call handoff_source,flow/constraints/budgets.csv),$(HANDOFF_DIR)/budgets.csv))
$(eval $(call handoff_copy,$(call handoff_source,flow/constraints/budgets.rst),$(HANDOFF_DIR)/budgets.rst))

# The manifest is written again when a view, the commit or the state of the working tree changes
$(HANDOFF_WORK)/source.txt: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD; git status --porcelain; echo "$(HANDOFF_LAYOUT_DIR) $(HANDOFF_COMMIT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_WORK)/source.txt scripts/handoff/manifest.py
	$(PYTHON) scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --layouts $(HANDOFF_LAYOUT_DIR) \
	  $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	@echo "hand-off views in $(HANDOFF_DIR)"
