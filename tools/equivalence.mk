# Equivalence of the lane group's last CI netlist (placed, with scan chains) with its RTL
EQCHECK_LEVEL = vpu_lane_group
EQCHECK_DIR = build/eqcheck/$(EQCHECK_LEVEL)
EQCHECK_NETLIST ?= $(CI_NETLIST_$(EQCHECK_LEVEL))
EQCHECK_LIBS = $(EQCHECK_CELL_LIBS) $(foreach macro,$(macros_$(EQCHECK_LEVEL)),$(call MACRO_LIB,$(macro)))
eqcheck_ref_command = $(call eqcheck_reference,$(EQCHECK_LEVEL),$(call design_files,$(design_$(EQCHECK_LEVEL))),$(EQCHECK_DIR)/in/ref.v,$(foreach macro,$(macros_$(EQCHECK_LEVEL)),$(call MACRO_LIB,$(macro))),scan_out)

$(EQCHECK_DIR)/inputs.sha256: $(or $(EQCHECK_NETLIST),no-ci-netlist) $(call synth_netlist,$(EQCHECK_LEVEL)) FORCE
	$(call write_stamp,$(EQCHECK_NETLIST) $(design_$(EQCHECK_LEVEL)) $(call design_files,$(design_$(EQCHECK_LEVEL))) tools/eqcheck_netlist.py tools/tools.mk,$(eqcheck_ref_command) $(shell $(EQCHECK) --version))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha256
	@rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/pass
	@mkdir -p $(EQCHECK_DIR)/in
	$(eqcheck_ref_command) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_netlist.py --top $(EQCHECK_LEVEL) --remove-output scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/$(EQCHECK_LEVEL)/stages $(EQCHECK_DIR)/in/stages
	$(file >$(EQCHECK_DIR)/job.yaml,$(call eqcheck_job,$(EQCHECK_LEVEL),$(EQCHECK_LIBS)))
	@start=$$SECONDS; $(call eqcheck_run,"$$(realpath $(EQCHECK_DIR))") || { tail -n 30 $(EQCHECK_DIR)/eqcheck.log; exit 1; }; \
	  echo "eqcheck passed in $$((SECONDS - start)) s"
	@touch $@

.PHONY: equivalence no-ci-netlist
equivalence: $(EQCHECK_DIR)/pass

no-ci-netlist:
	@echo "eqcheck: the layout stages name no CI netlist of $(EQCHECK_LEVEL) (CI_NETLIST_$(EQCHECK_LEVEL))"; exit 1
