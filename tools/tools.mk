# Tool command lines and options, included by the Makefile
THREADS ?= 4
PYTHON ?= python3
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
SIGNOFF ?= signoff

# Kit views
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
ASAP7_LEF = $(ASAP7)/lef
SYNTH_VT ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(foreach vt,$(1), \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SLOW_LIBS = $(call slow_libs,$(SYNTH_VT))

# Repair after placement may take any flavour, so the equivalence check reads all three
EQCHECK_CELL_LIBS = $(call slow_libs,RVT LVT SLVT)
SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LIB = $(ASAP7_LIB)/$(1).lib
MACRO_LEF = $(ASAP7_LEF)/$(1).lef

# Version of the synthesis tool, kept in each synthesis stamp so that a new release redoes synthesis
synth_version = $(shell $(GATESYN) --version)

# Synthesis of one level: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,EXTRA_LIBS,EXTRA_LEFS,BLACK_BOXES,RESETS)
synthesize = $(GATESYN) tools/synth.tcl top $(1) files $(2) sdc $(3) out $(4) threads $(THREADS) \
  libs "$(strip $(SLOW_LIBS) $(5))" lefs "$(strip $(SYNTH_LEFS) $(6))" boxes "$(strip $(7))" resets "$(strip $(8))" \
  > $(4)/synth.log 2>&1

# Reference for the equivalence check: $(call eqcheck_reference,TOP,FILES,OUT,EXTRA_LIBS,REMOVED_PORTS)
eqcheck_reference = $(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(4),--lib $(lib)) \
  $(foreach port,$(5),--remove-port $(port)) --threads $(THREADS) -o $(3) $(2)

# Equivalence job of the netlist in/net.v against in/ref.v, registers paired under replace, with scan
# held off: $(call eqcheck_job,TOP,LIBS)
EQCHECK_WALL_S ?= 2400
comma = ,
define eqcheck_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $(1)
verilog_design2_top: $(1)
liberty_files: ['$(subst $(eval) ,'$(comma) ',$(strip $(2)))']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: report.json
endef

# Equivalence run in its own real folder, inputs under in/: $(call eqcheck_run,FOLDER)
eqcheck_run = (cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1)

# Sign-off
signoff_run = $(SIGNOFF) run $(1) $(2)

# Place and route command lines
-include tools/layout_tools.mk
