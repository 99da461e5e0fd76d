# Hand-off check: the collected views read in fresh OpenROAD and OpenSTA sessions, against the layout
PYTHON ?= python3
HANDOFF_CHECK_VIEWS ?= build/handoff
HANDOFF_CHECK_LAYOUT_DIR ?= build
HANDOFF_CHECK_OUT ?= build/handoff_check/run
HANDOFF_CHECK_LEVELS = vpu_lane_group vpu_permute vpu_top
HANDOFF_CHECK_TOP = vpu_top
HANDOFF_CHECK_MACROS = vpu_lane_group=fakeram_256x64 vpu_permute=fakeram_256x128

.PHONY: checks-handoff
checks-handoff:
	@$(PYTHON) scripts/handoff_check/check.py --handoff $(HANDOFF_CHECK_VIEWS) --layout $(HANDOFF_CHECK_LAYOUT_DIR) \
	  $(foreach level,$(HANDOFF_CHECK_LEVELS),--level $(level)) --top $(HANDOFF_CHECK_TOP) \
	  $(foreach macro,$(HANDOFF_CHECK_MACROS),--macro $(macro)) --out $(HANDOFF_CHECK_OUT) --jobs 2
