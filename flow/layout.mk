# Layout of each level from its synthesized netlist to a placed database.
# Every stage writes an .odb and a DEF into build/<level>/, and the next one
# starts from that database.

LAYOUT_DIR = build
OPENROAD ?= openroad

LAYOUT_VT ?= RVT LVT SLVT
layout_vt_tag = $(patsubst %VT,%,$(1))
corner_tag_slow = SS
corner_tag_typical = TT
corner_tag_fast = FF
layout_corner_libs = $(foreach vt,$(LAYOUT_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(corner_tag_$(1))_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(corner_tag_$(1))_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(corner_tag_$(1))_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(corner_tag_$(1))_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner_tag_$(1))_nldm_220123.lib)
LAYOUT_LIBS = $(call layout_corner_libs,slow)
LAYOUT_SC_LEFS = $(foreach vt,$(LAYOUT_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(call layout_vt_tag,$(vt))_1x_220121a.lef)
LAYOUT_GDS = $(foreach vt,$(LAYOUT_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(call layout_vt_tag,$(vt))_220121a.gds)

# Cells that repair may not choose: flops without a scan twin or on the
# falling edge, latches, the x1p sizes and the half adder HAxp5. The other
# xp cells, the delay cells HB1xp67 to HB4xp67 among them, are free: one
# delay cell does the work of two or three buffers in hold repair, and the
# layouts that use these cells route and pass the rule checks clean.
LAYOUT_DONT_USE = DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* DHLx* DLLx* *x1p*_ASAP7* HAxp*_ASAP7*

# The top keeps the delay cells barred. Its stream ports have the least setup
# room in the unit, and a delay cell is about 2.5 times slower at SS than at
# FF, where the hold it fixes is judged: three of them on limb_in_q took
# 145 ps of setup at SS for 57 ps of hold at FF.
LAYOUT_DONT_USE_vpu_top = $(LAYOUT_DONT_USE) HB*xp*_ASAP7*

SIGNOFF_MODES = func mbist shift
CLASS_STAGE ?= 8_placed
CLASS_SLACK ?= 40

STAGE_PAIRS = 1_floorplan:2_scan_swap 2_scan_swap:3_macros 3_macros:4_pins 4_pins:5_power \
  5_power:6_global_place 6_global_place:7_scan_stitch 7_scan_stitch:8_placed \
  8_placed:9_cts 9_cts:10_global_route 10_global_route:11_detail_route 11_detail_route:12_eco 12_eco:final
stage_script_2_scan_swap = scan_swap
stage_script_3_macros = macros
stage_script_4_pins = pins
stage_script_5_power = power
stage_script_6_global_place = global_place
stage_script_7_scan_stitch = scan_stitch
stage_script_8_placed = repair
stage_script_9_cts = cts
stage_script_10_global_route = global_route
stage_script_11_detail_route = detail_route
stage_script_12_eco = eco
stage_script_final = finish

# Partitions enter the top as hard macros, by their abstracts and timing views
view_lef = $(LAYOUT_DIR)/$(1)/$(1).lef
view_lib = $(LAYOUT_DIR)/$(1)/$(1)_$(2).lib
VIEW_LEF_vpu_lane_group = $(call view_lef,vpu_lane_group)
VIEW_LEF_vpu_permute = $(call view_lef,vpu_permute)
VIEW_LIB_vpu_lane_group = $(call view_lib,vpu_lane_group,slow)
VIEW_LIB_vpu_permute = $(call view_lib,vpu_permute,slow)
VIEW_CORNERS = slow typical fast
layout_macro_lefs = $(foreach macro,$(macros_$(1)),$(call MACRO_LEF,$(macro))) $(foreach box,$(boxes_$(1)),$(VIEW_LEF_$(box)))
layout_macro_libs = $(foreach macro,$(macros_$(1)),$(call MACRO_LIB,$(macro))) \
  $(foreach box,$(boxes_$(1)),$(call view_lib,$(box),$(or $(2),slow)))
layout_views = $(foreach box,$(boxes_$(1)),$(VIEW_LEF_$(box)) $(call view_lib,$(box),slow) $(call view_lib,$(box),fast))

layout_env = LEVEL=$(1) BUILD_DIR=$(LAYOUT_DIR)/$(1) NETLIST=$(call synth_netlist,$(1)) \
  SDC_FILE=flow/constraints/$(1).sdc PLATFORM_DIR=$(ASAP7) FLOORPLAN_DIR=flow/floorplan \
  TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef SC_LEFS="$(LAYOUT_SC_LEFS)" \
  MACRO_LEFS="$(strip $(call layout_macro_lefs,$(1)))" \
  LIB_FILES="$(strip $(LAYOUT_LIBS) $(call layout_macro_libs,$(1)))" \
  FAST_LIB_FILES="$(strip $(call layout_corner_libs,fast) $(call layout_macro_libs,$(1),fast))" \
  PLACE_SITE=asap7sc7p5t MAKE_TRACKS=$(ASAP7)/openRoad/make_tracks.tcl TAP_CELL=TAPCELL_ASAP7_75t_R \
  DONT_USE="$(or $(LAYOUT_DONT_USE_$(1)),$(LAYOUT_DONT_USE))" LAYOUT_HOOKS="$(LAYOUT_HOOKS)"

# What a stage reads besides the database before it. A stage is redone when
# the content of these, of that database or of its command line changes,
# which a stamp beside the database keeps (write_stamp). The router's hooks
# count from timing repair on, where the stages call them.
layout_inputs = flow/scripts/load.tcl flow/floorplan/outlines.tcl flow/floorplan/$(1).tcl \
  flow/constraints/$(1).sdc flow/pins/$(1).pins $(call layout_views,$(1))
HOOKED_STAGES = 8_placed 9_cts 10_global_route 11_detail_route 12_eco final
stage_hooks = $(if $(filter $(1),$(HOOKED_STAGES)),$(LAYOUT_HOOKS))

# One stage: $(call layout_run,LEVEL,SCRIPT,LOG[,RUN[,SETTINGS]])
layout_run = echo "layout $(1): $(2)"; start=$$SECONDS; \
  $(call layout_env,$(1)) $(5) $(or $(4),$(PNR_RUN)) flow/scripts/$(2).tcl > $(LAYOUT_DIR)/$(1)/$(3).log 2>&1 \
    || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(3).log; exit 1; }; \
  echo "layout $(1): $(2) done in $$((SECONDS - start)) s"

define layout_rules
PLACED_DEF_$(1) = $(LAYOUT_DIR)/$(1)/8_placed.def
FINAL_$(1) = $(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final.gds

$(LAYOUT_DIR)/$(1)/1_floorplan.inputs: $(call synth_netlist,$(1)) $(call layout_views,$(1)) FORCE
	$$(call write_stamp,$(call synth_netlist,$(1)) flow/scripts/floorplan.tcl $(call layout_inputs,$(1)),$$(call layout_env,$(1)) $(PNR_RUN))

$(LAYOUT_DIR)/$(1)/1_floorplan.odb: $(LAYOUT_DIR)/$(1)/1_floorplan.inputs
	@$$(call layout_run,$(1),floorplan,1_floorplan)

$(LAYOUT_DIR)/$(1)/8_placed.def: $(LAYOUT_DIR)/$(1)/8_placed.odb
$(LAYOUT_DIR)/$(1)/final.def $(LAYOUT_DIR)/$(1)/final.v $(LAYOUT_DIR)/$(1)/final.spef $(LAYOUT_DIR)/$(1)/final.sdc: \
    $(LAYOUT_DIR)/$(1)/final.odb

# The GDS: the routed DEF with the cells' own layouts, and the partitions'
# GDS at the top
$(LAYOUT_DIR)/$(1)/final.gds: $(LAYOUT_DIR)/$(1)/final.odb flow/scripts/gds.py \
    $(foreach box,$(boxes_$(1)),$(LAYOUT_DIR)/$(box)/final.gds)
	@echo "layout $(1): gds"
	@$(PYTHON) flow/scripts/gds.py --def $(LAYOUT_DIR)/$(1)/final.def --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(LAYOUT_SC_LEFS) $(call layout_macro_lefs,$(1)) \
	  --gds $(foreach box,$(boxes_$(1)),$(LAYOUT_DIR)/$(box)/final.gds) $(LAYOUT_GDS) --allow-empty 'fakeram_.*' \
	  --out $$@ > $(LAYOUT_DIR)/$(1)/gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1)/gds.log; exit 1; }

.PHONY: path-classes-$(1) place-$(1) route-$(1) layout-$(1) layout-report-$(1) layout-check-$(1) layout-picture-$(1) check-floorplan-$(1)
place-$(1): layout-check-$(1)
route-$(1): $(LAYOUT_DIR)/$(1)/11_detail_route.odb
layout-$(1): $(LAYOUT_DIR)/$(1)/final.gds

# Placed timing in the flow's constraints and in each sign-off mode, area,
# threshold voltages, the scan_en tree and a trial global route
layout-report-$(1): $(LAYOUT_DIR)/$(1)/8_placed.odb
	@$$(call layout_run,$(1),report,report)
	@$$(foreach mode,$(SIGNOFF_MODES),$$(call layout_run,$(1),timing,timing_$$(mode),,SIGNOFF_MODE=$$(mode));)
	@grep -E '^(worst slack|tns|Design area|cells |scan_en tree)|GRT-9011|GRT-9041|^Total ' $(LAYOUT_DIR)/$(1)/report.log
	@cat $(foreach mode,$(SIGNOFF_MODES),$(LAYOUT_DIR)/$(1)/timing_$(mode).log) | grep -E '^(func|mbist|shift): '

# Failing setup endpoints of one stage in func mode, sorted into path classes
path-classes-$(1): $(LAYOUT_DIR)/$(1)/$(CLASS_STAGE).odb
	@mkdir -p $(LAYOUT_DIR)/$(1)/reports
	@$$(call layout_run,$(1),path_classes,path_classes_$(CLASS_STAGE),,SIGNOFF_MODE=func CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK=$(CLASS_SLACK) \
	  CLASS_FILE=$(LAYOUT_DIR)/$(1)/reports/paths_$(CLASS_STAGE).csv)
	@tail -n 1 $(LAYOUT_DIR)/$(1)/path_classes_$(CLASS_STAGE).log
	@$(PYTHON) scripts/path_classes.py $(1) $(LAYOUT_DIR)/$(1)/reports/paths_$(CLASS_STAGE).csv

# Constraints, macros and supplies of the placed database
layout-check-$(1): $(LAYOUT_DIR)/$(1)/8_placed.odb
	@$$(call layout_run,$(1),check,check_8_placed,$(PNR_CHECKED_RUN),CHECK_STAGE=8_placed)

layout-picture-$(1): $(LAYOUT_DIR)/$(1)/8_placed.def
	@$(call layout_env,$(1)) DEF_FILE=$$< IMAGE_FILE=$(LAYOUT_DIR)/$(1)/8_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/scripts/picture.tcl > $(LAYOUT_DIR)/$(1)/picture.log 2>&1

check-floorplan-$(1): $(LAYOUT_DIR)/$(1)/8_placed.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$<
endef

define stage_rule
$(LAYOUT_DIR)/$(1)/$(3).inputs: $(LAYOUT_DIR)/$(1)/$(2).odb FORCE
	$$(call write_stamp,$(LAYOUT_DIR)/$(1)/$(2).odb flow/scripts/$(stage_script_$(3)).tcl $(call layout_inputs,$(1)) $(call stage_hooks,$(3)),$$(call layout_env,$(1)) $(PNR_RUN))

$(LAYOUT_DIR)/$(1)/$(3).odb: $(LAYOUT_DIR)/$(1)/$(3).inputs
	@$$(call layout_run,$(1),$(stage_script_$(3)),$(3))
endef

$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach pair,$(STAGE_PAIRS), \
  $(eval $(call stage_rule,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Abstract and timing views of a routed level: the partitions' for the top,
# and the top's for the chip. Each corner's view is written in a session of
# its own, since a session with several corners gives every view the slow
# corner's clock-to-output. The SRAMs have a typical view only, which serves
# all three, and the top reads the partitions' views of the same corner.
define view_rules
$(call view_lef,$(1)) $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(1),$(corner))) &: \
    $(LAYOUT_DIR)/$(1)/final.odb flow/scripts/views.tcl $(call layout_inputs,$(1))
	@$$(foreach corner,$(VIEW_CORNERS),$$(call layout_run,$(1),views,views_$$(corner),, \
	  TIMING_VIEW=1 VIEW_CORNER=$$(corner) LIB_FILES="$$(strip $$(call layout_corner_libs,$$(corner)) $$(call layout_macro_libs,$(1),$$(corner)))");)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# The netlist of the lane group's last layout stage, for the equivalence check
CI_NETLIST_vpu_lane_group = $(LAYOUT_DIR)/vpu_lane_group/8_placed.v
$(CI_NETLIST_vpu_lane_group): $(LAYOUT_DIR)/vpu_lane_group/8_placed.odb

# The floorplan check: its own test, then each level that has been placed;
# the lane group must be
.PHONY: check-floorplan place layout
check-floorplan: $(PLACED_DEF_vpu_lane_group)
	$(PYTHON) -m pytest -q tests/floorplan
	@failed=""; \
	for level in $(LEVELS); do \
	  if [ -f $(LAYOUT_DIR)/$$level/8_placed.def ]; then \
	    $(PYTHON) scripts/check_floorplan.py --level $$level --def $(LAYOUT_DIR)/$$level/8_placed.def || failed="$$failed $$level"; \
	  else \
	    echo "check-floorplan: $$level is not placed, so not checked"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "check-floorplan: failed:$$failed"; exit 1; }

place: $(foreach level,$(LEVELS),place-$(level))
layout: $(foreach level,$(LEVELS),layout-$(level))

# The top's clock tree by segment at SS and FF, on the database of CLASS_STAGE
# (with the extracted parasitics at the final stage): the clock pin to each
# partition's gate, the gate to the partition's pin, and the top's registers
.PHONY: clock-segments-vpu_top
clock-segments-vpu_top: $(LAYOUT_DIR)/vpu_top/$(CLASS_STAGE).odb
	@$(foreach corner,slow fast,$(call layout_run,vpu_top,clock_segments,clock_segments_$(CLASS_STAGE)_$(corner),, \
	  SEGMENT_CORNER=$(corner) SEGMENT_STAGE=$(CLASS_STAGE) \
	  $(if $(filter final,$(CLASS_STAGE)),SPEF_FILE=$(LAYOUT_DIR)/vpu_top/final.spef));)
	@grep -hE '^(corner|segment|registers|reference)' $(foreach corner,slow fast,$(LAYOUT_DIR)/vpu_top/clock_segments_$(CLASS_STAGE)_$(corner).log)

# Mean clock arrival at each partition's registers at slow and fast, which
# the top's floorplan settings take into partition_clocks
.PHONY: partition-clocks
partition-clocks: $(foreach box,$(PARTITIONS),$(LAYOUT_DIR)/$(box)/final.odb)
	@$(foreach box,$(PARTITIONS),$(foreach corner,slow fast,$(call layout_run,$(box),partition_clock,partition_clock_$(corner),, \
	  SEGMENT_CORNER=$(corner));))
	@grep -h '^partition clock' $(foreach box,$(PARTITIONS),$(foreach corner,slow fast,$(LAYOUT_DIR)/$(box)/partition_clock_$(corner).log))

# The pin orders are committed; after a change of ports or outlines they are
# written again with this
.PHONY: pin-orders
pin-orders:
	$(PYTHON) flow/pins/generate.py
