# Layout pictures for the documents, drawn from the final GDS of every level.
# The target never starts the layout flow: it draws whatever final.gds stands
# in PICTURE_LAYOUTS, and the caption names the run and commit given here, for
# example
#   make pictures PICTURE_LAYOUTS=path/to/layouts PICTURE_COMMIT=264e8f5 \
#     PICTURE_RUN_vpu_lane_group=layout_lane_group_r5 PICTURE_RUN_vpu_permute=layout_permute_r6 \
#     PICTURE_RUN_vpu_top=layout_top_r5

PICTURE_LAYOUTS ?= build
PICTURE_DIR ?= doc/pictures
PICTURE_SIZE ?= 1200
PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)
picture_macros = $(foreach level,$(1) $(boxes_$(1)),$(foreach macro,$(macros_$(level)),$(call MACRO_LEF,$(macro))))

.PHONY: pictures $(addprefix picture-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))

define picture_rule
picture-$(1):
	@test -n "$$(PICTURE_RUN_$(1))" || { echo "pictures: PICTURE_RUN_$(1) names no run"; exit 1; }
	@mkdir -p $$(PICTURE_DIR) build/pictures
	@echo "picture $(1): $$(PICTURE_LAYOUTS)/$(1)/final.gds, run $$(PICTURE_RUN_$(1))"
	@$(PYTHON) flow/scripts/draw_layout.py --gds $$(PICTURE_LAYOUTS)/$(1)/final.gds \
	  --partition-gds $(foreach box,$(boxes_$(1)),$$(PICTURE_LAYOUTS)/$(box)/final.gds) \
	  --macro-lef $(call picture_macros,$(1)) --run $$(PICTURE_RUN_$(1)) --commit $$(PICTURE_COMMIT) \
	  --size $$(PICTURE_SIZE) --out $$(PICTURE_DIR)/$(1).png > build/pictures/$(1).log 2>&1 \
	  || { tail -n 20 build/pictures/$(1).log; exit 1; }
	@tail -n 1 build/pictures/$(1).log
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))
