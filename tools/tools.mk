# Tool commands, options and recipes

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
# The layout tool as a Tcl shell, for scripts outside this folder
LAYOUT_SHELL = $(LAYPNR)

# Kit files read by synthesis and equivalence
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
ASAP7_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))

# Slow-corner cells, first flavor first, since the first library sets the units
SLOW_CELL_LIBS = $(foreach vt,$(VT_FLAVORS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS = $(foreach vt,$(VT_FLAVORS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
FIRST_VT_TAG = $(call vt_tag,$(firstword $(VT_FLAVORS)))

# Views of a level's macros
macro_libs = $(foreach macro,$(MACROS_$(1)),$(ASAP7_LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(ASAP7_DIR)/lef/$(macro).lef)

# Synthesis settings; the top keeps its partitions as black boxes, so that its
# netlist does not follow their layout
SYNTH_EFFORT = medium
SYNTH_MARGIN = 0.05
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_$(FIRST_VT_TAG)
SYNTH_DONT_USE = $(filter-out ICG%,$(DONT_USE_CELLS))
# synth_inputs LEVEL LIST: what a synthesis of the level from that file list reads
synth_inputs = tools/synth.tcl $(2) $(call list_sources,$(2)) $(wildcard constraints/$(1)/*.sdc) \
  $(call macro_libs,$(1))

# synthesize LEVEL FOLDER LIST: netlist, reports and equivalence stages of the
# level from the RTL of that file list, in FOLDER
define synthesize
	rm -rf $(2)
	mkdir -p $(2)
	@echo "synthesis of $(1): log in $(2)/synth.log"
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=$(2) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_FILE_LIST=$(3) \
	SYNTH_SDC=constraints/$(1)/func.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' \
	SYNTH_MACRO_LIBS='$(call macro_libs,$(1))' \
	SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) \
	SYNTH_LEFS='$(CELL_LEFS) $(call macro_lefs,$(1))' \
	SYNTH_RC_TCL=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_BLACKBOXES='$(BLOCKS_$(1))' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_$(FIRST_VT_TAG) H' \
	SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_$(FIRST_VT_TAG) L' \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_MARGIN=$(SYNTH_MARGIN) \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { grep -E '^(ERROR|Warning)' $(2)/synth.log | tail -20; exit 1; }
	@grep -E '\[(FLOW-04[012]|PROOF-001)\]' $(2)/synth.log
	@{ sed -n -e 's/.*\[FLOW-040\].* met with \([0-9.]*\) ps to spare.*/layout_estimate \1/p' \
	     -e 's/.*\[FLOW-040\].* missed by \([0-9.]*\) ps.*/layout_estimate -\1/p' $(2)/synth.log; \
	   sed -n -e 's/^worst slack \([-0-9.]*\)$$/ideal_clocks \1/p' $(2)/results.txt; } > $(2)/slack.txt
	@$(PYTHON) scripts/cell_summary.py $(2)/$(1).v --slack $(2)/slack.txt \
	  | tee $(2)/summary.txt
endef

# Place and route: the flow runs on the router's own binary, which reads the
# synthesized netlist. Its tree builder spends skew on timing unless
# -max_skew bounds it, and the clock plan leaves a bank 50 ps of skew.
# With the wider rule on every level of the tree, the routed bank's skew
# fell from 55 to 45 ps.
CTS_MAX_SKEW = 40
CTS_NDR = full
flow_tool_vars = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath build/$(1)/synth/$(1).v) \
  CTS_ARGS='-max_skew $(CTS_MAX_SKEW) -apply_ndr $(CTS_NDR)'


# write_layout LEVEL ODB FOLDER: DEF and Verilog of a stage, for checks and equivalence
define write_layout
	mkdir -p $(3)
	LAYOUT_ODB=$(2) LAYOUT_OUT=$(3)/$(1) \
	$(LAYPNR) -exit -no_init scripts/write_layout.tcl > $(3)/write_layout.log 2>&1 \
	  || { tail -20 $(3)/write_layout.log; exit 1; }
endef

# Simulator and equivalence recipes
include tools/checks.mk
