# Test-enable ECO of release 1.1: a metal-only change on each level's routed
# database. The release layouts stay where the layout stages put them, and
# the ECO writes its own under build/eco/<level>/ with the same file names.

ECO_DIR = $(LAYOUT_DIR)/eco
eco_level_dir = $(ECO_DIR)/$(1)
eco_view_lef = $(ECO_DIR)/$(1)/$(1).lef
eco_view_lib = $(ECO_DIR)/$(1)/$(1)_$(2).lib
eco_macro_lefs = $(foreach macro,$(macros_$(1)),$(call MACRO_LEF,$(macro))) $(foreach box,$(boxes_$(1)),$(call eco_view_lef,$(box)))
eco_macro_libs = $(foreach macro,$(macros_$(1)),$(call MACRO_LIB,$(macro))) \
  $(foreach box,$(boxes_$(1)),$(call eco_view_lib,$(box),$(or $(2),slow)))
eco_views = $(foreach box,$(boxes_$(1)),$(call eco_view_lef,$(box)) $(call eco_view_lib,$(box),slow) $(call eco_view_lib,$(box),fast))

# The layout environment of a level, with the ECO's folder and the
# partitions' ECO views in place of the release's
eco_env = $(call layout_env,$(1)) BUILD_DIR=$(call eco_level_dir,$(1)) ECO_DIR=$(call eco_level_dir,$(1)) \
  MACRO_LEFS="$(strip $(call eco_macro_lefs,$(1)))" \
  LIB_FILES="$(strip $(LAYOUT_LIBS) $(call eco_macro_libs,$(1)))" \
  FAST_LIB_FILES="$(strip $(call layout_corner_libs,fast) $(call eco_macro_libs,$(1),fast))" \
  START_DEF=$(LAYOUT_DIR)/$(1)/final.def PLAN_FILE=$(call eco_level_dir,$(1))/plan.txt \
  CUT_DEF=$(call eco_level_dir,$(1))/cut.def JUMPER_FILE=$(call eco_level_dir,$(1))/jumpers.txt \
  SCRATCH_DEF=$(call eco_level_dir,$(1))/jumpers.def ECO_DEF=$(call eco_level_dir,$(1))/spliced.def

eco_run = echo "eco $(1): $(2)"; start=$$SECONDS; \
  $(call eco_env,$(1)) $(3) $(PNR_RUN) flow/scripts/$(2).tcl > $(call eco_level_dir,$(1))/$(2).log 2>&1 \
    || { tail -n 30 $(call eco_level_dir,$(1))/$(2).log; exit 1; }; \
  echo "eco $(1): $(2) done in $$((SECONDS - start)) s"

ECO_SCRIPTS = flow/scripts/eco_plan.tcl flow/scripts/eco_jumpers.tcl flow/scripts/eco_splice.py flow/scripts/eco_finish.tcl \
  flow/scripts/load.tcl flow/eco_layout.mk

define eco_layout_rules
$(call eco_level_dir,$(1))/eco.inputs: $(LAYOUT_DIR)/$(1)/final.def $(call eco_views,$(1)) FORCE
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/final.def $(ECO_SCRIPTS) $(call layout_inputs,$(1)) $(call eco_views,$(1)) $(LAYOUT_HOOKS),$$(call eco_env,$(1)) $(PNR_RUN))

# The gates and landings, the cut, the jumpers routed alone, the splice into
# the release DEF, then the checks and outputs of the spliced layout
$(call eco_level_dir,$(1))/final.odb: $(call eco_level_dir,$(1))/eco.inputs
	@rm -f $(call eco_level_dir,$(1))/final.*
	@$$(call eco_run,$(1),eco_plan)
	@$(PYTHON) flow/scripts/eco_splice.py cut --start $(LAYOUT_DIR)/$(1)/final.def --plan $(call eco_level_dir,$(1))/plan.txt \
	  --cut-def $(call eco_level_dir,$(1))/cut.def --jumpers $(call eco_level_dir,$(1))/jumpers.txt
	@$$(call eco_run,$(1),eco_jumpers)
	@$(PYTHON) flow/scripts/eco_splice.py splice --start $(LAYOUT_DIR)/$(1)/final.def --plan $(call eco_level_dir,$(1))/plan.txt \
	  --jumpers $(call eco_level_dir,$(1))/jumpers.txt --routed $(call eco_level_dir,$(1))/jumpers.def \
	  --out $(call eco_level_dir,$(1))/spliced.def --report $(call eco_level_dir,$(1))/splice.txt
	@$$(call eco_run,$(1),eco_finish)
	@cp $(LAYOUT_DIR)/$(1)/scan_chains.txt $(call eco_level_dir,$(1))/scan_chains.txt

$(call eco_level_dir,$(1))/final.def $(call eco_level_dir,$(1))/final.v $(call eco_level_dir,$(1))/final.spef \
    $(call eco_level_dir,$(1))/final.sdc $(call eco_level_dir,$(1))/scan_chains.txt: $(call eco_level_dir,$(1))/final.odb

$(call eco_level_dir,$(1))/final.gds: $(call eco_level_dir,$(1))/final.odb flow/scripts/gds.py \
    $(foreach box,$(boxes_$(1)),$(call eco_level_dir,$(box))/final.gds)
	@echo "eco $(1): gds"
	@$(PYTHON) flow/scripts/gds.py --def $(call eco_level_dir,$(1))/final.def --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(LAYOUT_SC_LEFS) $(call eco_macro_lefs,$(1)) \
	  --gds $(foreach box,$(boxes_$(1)),$(call eco_level_dir,$(box))/final.gds) $(LAYOUT_GDS) --allow-empty 'fakeram_.*' \
	  --out $$@ > $(call eco_level_dir,$(1))/gds.log 2>&1 || { tail -n 30 $(call eco_level_dir,$(1))/gds.log; exit 1; }

$(call eco_view_lef,$(1)) $(foreach corner,$(VIEW_CORNERS),$(call eco_view_lib,$(1),$(corner))) &: \
    $(call eco_level_dir,$(1))/final.odb flow/scripts/views.tcl
	@$$(foreach corner,$(VIEW_CORNERS),$$(call eco_run,$(1),views,TIMING_VIEW=1 VIEW_CORNER=$$(corner) \
	  LIB_FILES="$$(strip $$(call layout_corner_libs,$$(corner)) $$(call eco_macro_libs,$(1),$$(corner)))") \
	  && mv $(call eco_level_dir,$(1))/views.log $(call eco_level_dir,$(1))/views_$$(corner).log;)

.PHONY: eco-layout-$(1)
eco-layout-$(1): $(call eco_level_dir,$(1))/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call eco_layout_rules,$(level))))

.PHONY: eco-layout eco-views
eco-layout: $(foreach level,$(LEVELS),eco-layout-$(level))
eco-views: $(foreach box,$(PARTITIONS),$(call eco_view_lef,$(box)))
