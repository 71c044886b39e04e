# Layout reports, pictures and early partition views

# Views of a partition from its placed layout, one corner a session, from an
# SDC without the port driver, which the views would otherwise count into every arc
define place_views
	cp $(call results,$(1))/3_place.sdc $(call results,$(1))/3_place.sdc.full
	grep -v '^set_driving_cell' $(call results,$(1))/3_place.sdc.full > $(call results,$(1))/3_place.sdc
	$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	mv $(call results,$(1))/3_place.sdc.full $(call results,$(1))/3_place.sdc
	cp $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1)_fast.lib build/$(1)/place/
endef

# Views of a partition from its clock tree stage, whose models carry the
# tree's latency, so that the top can build its tree before the partition routes
define cts_views
	cp $(call results,$(1))/4_cts.sdc $(call results,$(1))/4_cts.sdc.full
	grep -v '^set_driving_cell' $(call results,$(1))/4_cts.sdc.full > $(call results,$(1))/4_cts.sdc
	$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=slow
	$(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=fast
	mv $(call results,$(1))/4_cts.sdc.full $(call results,$(1))/4_cts.sdc
	cp $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1)_fast.lib build/$(1)/cts/
endef

# LEFs that a level's picture needs: technology, cells, macros and partitions
picture_lefs = $(ASAP7_TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) \
  $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(call view_stage,$(block))/$(block).lef)

define flow_rules

.PHONY: views-place-$(1) views-cts-$(1) report-place-$(1) picture-$(1) picture-routed-$(1) picture-congestion-$(1)

views-place-$(1): build/$(1)/place/$(1).def
	$$(call place_views,$(1))

views-cts-$(1): build/$(1)/cts/$(1).def
	$$(call cts_views,$(1))

report-place-$(1): build/$(1)/place/$(1).def
	$$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/placed_report.tcl) \
	  REPORT_SDC=$(abspath constraints/$(1)/func.sdc) RUN_LOG_NAME_STEM=placed_report

picture-$(1): build/$(1)/place/$(1).def
	PICTURE_LEFS='$$(call picture_lefs,$(1))' PICTURE_DEF=build/$(1)/place/$(1).def \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) PICTURE_FILE=doc/img/$(1)_placed.png \
	  klayout -zz -r flow/scripts/picture.py

picture-routed-$(1): build/$(1)/final/$(1).def
	PICTURE_LEFS='$$(call picture_lefs,$(1))' PICTURE_DEF=build/$(1)/final/$(1).def \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) PICTURE_FILE=doc/img/$(1)_routed.png \
	  klayout -zz -r flow/scripts/picture.py

# The global router's congestion map before detailed routing: the gcells of
# its final congestion report over the final layout, in magenta
picture-congestion-$(1): build/$(1)/final/$(1).def
	PICTURE_LEFS='$$(call picture_lefs,$(1))' PICTURE_DEF=build/$(1)/final/$(1).def \
	PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) PICTURE_FILE=build/$(1)/final/congestion.png \
	PICTURE_CONGESTION=build/$(1)/orfs/reports/asap7/$(1)/base/congestion.rpt \
	PICTURE_ROUTE_LOG=$$(call flow_metrics,$(1))/5_1_grt.log \
	$(if $(PICTURE_WINDOW_$(1)),PICTURE_WINDOW='$(PICTURE_WINDOW_$(1))') \
	  klayout -zz -r flow/scripts/picture.py

endef

PICTURE_WIDTH_sf_bank = 1000
# The slice's congestion map shows the west strip about the predictor
PICTURE_WINDOW_sf_slice = 0 60 80 140
PICTURE_WIDTH_sf_pred = 160
PICTURE_WIDTH_sf_slice = 700

$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# Clock insertion and skew against the clock plan, at the slow corner. A
# partition is measured on its last stage alone. The slice is measured across
# both levels on the final netlists and parasitics of every level once they
# exist, else on its own last stage with the partitions' own figures.
clock_stage = $(lastword $(foreach stage,cts final,$(wildcard build/$(1)/$(stage)/$(1).def)))
clock_libs = $(if $(filter fast,$(1)),$(subst _SS_nldm_,_FF_nldm_,$(SLOW_CELL_LIBS)),$(SLOW_CELL_LIBS)) \
  $(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level))))
clock_odb = $(call results,$(1))/$(if $(findstring /final/,$(call clock_stage,$(1))),6_final,4_cts).odb
CLOCK_BANKS = u_bank0 u_bank1 u_bank2 u_bank3
CLOCK_PREDICTOR = u_pred
slice_flat = $(and $(wildcard build/sf_slice/final/sf_slice.spef),$(wildcard build/sf_bank/final/sf_bank.spef),$(wildcard build/sf_pred/final/sf_pred.spef))

define clock_rules

.PHONY: $(3)$(1)
$(3)$(1):
	@test -n "$$(call clock_stage,$(1))" || { echo "$(1) has no clock tree yet"; exit 1; }
	$(if $(filter $(1),sf_pred),@test -f build/sf_bank/clock/$(4)summary.txt || { echo "the predictor is matched to the mean of make $(3)sf_bank; run that first"; exit 1; })
	mkdir -p build/$(1)/clock
	@CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) \
	CLOCK_LIBS='$$(call clock_libs,$(2)) $$(if $$(filter $(1),$(TOP)),$$(filter %_$(2).lib,$$(subst _slow.lib,_$(2).lib,$$(call read_views,$(1)))))' \
	CLOCK_RC_TCL=$(ASAP7_DIR)/setRC.tcl \
	CLOCK_SUMMARY=build/$(1)/clock/$(4)summary.txt \
	CLOCK_MATCH_MEAN='$$(if $$(filter $(1),sf_pred),$$(word 4,$$(file <build/sf_bank/clock/$(4)summary.txt)))' \
	CLOCK_PARTITION_SUMMARIES='sf_bank build/sf_bank/clock/$(4)summary.txt sf_pred build/sf_pred/clock/$(4)summary.txt' \
	$$(if $$(and $$(filter $(1),$(TOP)),$$(slice_flat)), \
	  CLOCK_NETLISTS='build/sf_slice/final/sf_slice.v build/sf_bank/final/sf_bank.v build/sf_pred/final/sf_pred.v' \
	  CLOCK_SPEFS='. build/sf_slice/final/sf_slice.spef $$(foreach bank,$$(CLOCK_BANKS),$$(bank) build/sf_bank/final/sf_bank.spef) $$(CLOCK_PREDICTOR) build/sf_pred/final/sf_pred.spef', \
	  CLOCK_ODB=$$(call clock_odb,$(1)) \
	  $$(if $$(findstring /final/,$$(call clock_stage,$(1))),CLOCK_SPEFS='. build/$(1)/final/$(1).spef')) \
	$(LAYOUT_SHELL) -exit -no_init flow/scripts/clock_report.tcl 2>&1 | tee build/$(1)/clock/$(4)report.txt | grep -E '^(PASS|FAIL|CLOCK|sinks|all levels|partition|  )'; \
	grep -q '^CLOCK REPORT PASSED' build/$(1)/clock/$(4)report.txt

endef

# The slow corner's report gives the figures that the top's tree balances
# against; the fast corner's states the figures there for the hand-off
$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level),slow,clock-,)))
$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level),fast,clock-fast-,fast_)))

# Typical-corner cells, for the partitions' typical views that the slice's
# power and drop analysis in sign-off reads
TYPICAL_CELL_LIBS = $(foreach vt,$(VT_FLAVORS),$(foreach family,SEQ INVBUF SIMPLE AO OA, \
  $(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_TT_*.lib*))))

# Routing, supply and macro figures of a final layout, and its last slack,
# against the bars and the pending list
flow_metrics = $(abspath build/$(1)/orfs)/logs/asap7/$(1)/base

define route_check_rules

.PHONY: route-check-$(1)
route-check-$(1): build/$(1)/final/$(1).def
	LAYOUT_ODB=build/$(1)/final/$(1).odb $(LAYOUT_SHELL) -exit -no_init scripts/route_check.tcl \
	  > build/$(1)/final/route_check.txt 2>&1
	$(PYTHON) scripts/route_check.py --level $(1) --layout build/$(1)/final/route_check.txt \
	  --route-metrics $(call flow_metrics,$(1))/5_2_route.json --final-metrics $(call flow_metrics,$(1))/6_report.json \
	  --pending signoff/pending

endef

$(foreach level,$(LEVELS),$(eval $(call route_check_rules,$(level))))

# Track fill that detailed routing reached, layer by layer, in the fullest 1%
# of a final layout's gcells, from which each level's global-route reserves
# (ROUTING_LAYER_RESERVES) are read; the slice is measured about the
# predictor's south-east corner, where its overflow lay
ROUTE_FILL_LAYERS_sf_bank = M2:H M3:V M4:H M5:V M6:H
ROUTE_FILL_LAYERS_sf_pred = M2:H M3:V M4:H M5:V M6:H
ROUTE_FILL_LAYERS_sf_slice = M2:H M3:V M4:H M5:V M6:H M7:V
ROUTE_FILL_REGION_sf_slice = 26 92 42 100

define route_fill_rules

.PHONY: route-fill-$(1)
route-fill-$(1): build/$(1)/final/$(1).def
	$(PYTHON) scripts/route_fill.py $$< --layers '$(ROUTE_FILL_LAYERS_$(1))' \
	  $(if $(ROUTE_FILL_REGION_$(1)),--region $(ROUTE_FILL_REGION_$(1))) | tee build/$(1)/final/route_fill.txt

endef

$(foreach level,$(LEVELS),$(eval $(call route_fill_rules,$(level))))

# Spare cells of a final netlist against the list that placement wrote and
# the metal change list, whose spares and pins are in use
define spare_check_rules

.PHONY: spare-check-$(1)
spare-check-$(1): build/$(1)/final/$(1).def
	$(PYTHON) scripts/spare_check.py --level $(1) --list $$(call results,$(1))/5_1_grt_spares.tsv \
	  --netlist build/$(1)/final/$(1).v --summary build/$(1)/synth/summary.txt --lef $(CELL_LEFS) \
	  --groups '$$(call flow_variable,$(1),SPARE_GROUPS)' $(if $(ECO_$(1)),--changes $(ECO_$(1)))

endef

$(foreach level,$(LEVELS),$(eval $(call spare_check_rules,$(level))))

# A level's final layout against its release base: cells, power grid, pins
# and floorplan the same, and the nets that differ with the layers, and so
# the masks, that they change. The base is the last release's final DEF, in
# build/LEVEL/base.
define layout_compare_rules

.PHONY: layout-compare-$(1)
layout-compare-$(1): build/$(1)/final/$(1).def
	$(PYTHON) scripts/layout_compare.py build/$(1)/base/$(1).def build/$(1)/final/$(1).def \
	  --tech-lef $(ASAP7_TECH_LEF) --level $(1) --report build/$(1)/final/layout_compare.txt

endef

$(foreach level,$(LEVELS),$(eval $(call layout_compare_rules,$(level))))

# The kit memories inside a level's partitions, drawn from their LEF pins, and
# the M4 width rule on the level's whole GDS; it stands in for sign-off's drc
# item rule/M4.W.3 at the slice, which judges those memories without their
# pins (signoff/pending)
define macro_pin_width_rules

.PHONY: macro-pin-width-$(1)
macro-pin-width-$(1): build/$(1)/final/$(1).def
	GDS=build/$(1)/final/$(1).gds TOP=$(1) \
	MACRO_LEFS='$(sort $(foreach block,$(BLOCKS_$(1)),$(call macro_lefs,$(block))))' \
	  klayout -zz -r scripts/macro_pin_width_check.py

endef

$(foreach level,$(TOP),$(eval $(call macro_pin_width_rules,$(level))))

# A partition's clock summary comes from its clock report on the final layout
build/sf_bank/clock/summary.txt: build/sf_bank/final/sf_bank.def
	$(MAKE) --no-print-directory clock-sf_bank
build/sf_pred/clock/summary.txt: build/sf_pred/final/sf_pred.def build/sf_bank/clock/summary.txt
	$(MAKE) --no-print-directory clock-sf_pred
build/sf_bank/clock/fast_summary.txt: build/sf_bank/final/sf_bank.def
	$(MAKE) --no-print-directory clock-fast-sf_bank
build/sf_pred/clock/fast_summary.txt: build/sf_pred/final/sf_pred.def build/sf_bank/clock/fast_summary.txt
	$(MAKE) --no-print-directory clock-fast-sf_pred

# Flat timing of the slice across both levels, beside each level alone, one
# session for every mode and corner. Netlists and parasitics are the flow's
# final ones; a level named in FLAT_SIGNOFF_LEVELS takes those that sign-off
# wrote, and FLAT_NETLIST_LEVEL or FLAT_SPEF_LEVEL_CORNER name any other.
FLAT_RESULTS ?= build
FLAT_SIGNOFF_LEVELS ?=
FLAT_CONSTRAINTS ?= constraints
FLAT_MODES = func capture shift
FLAT_CORNERS = slow fast
FLAT_MESH_MODES = func capture
FLAT_RUNS = flat $(PARTITIONS) $(TOP)
FLAT_JOBS = 2
FLAT_THREADS = 2
FAST_CELL_LIBS = $(subst _SS_nldm_,_FF_nldm_,$(SLOW_CELL_LIBS))
signoff_corner_slow = SS
signoff_corner_fast = FF
flat_cell_libs = $(if $(filter slow,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS))
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(if $(filter $(1),$(FLAT_SIGNOFF_LEVELS)), \
  $(FLAT_RESULTS)/signoff/$(1)/layout/final.v,$(FLAT_RESULTS)/$(1)/final/$(1).v))
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(if $(filter $(1),$(FLAT_SIGNOFF_LEVELS)), \
  $(FLAT_RESULTS)/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef,$(FLAT_RESULTS)/$(1)/final/$(1).spef))
flat_view = $(or $(FLAT_VIEW_$(1)_$(2)),$(FLAT_RESULTS)/$(1)/final/$(1)_$(2).lib)
flat_instances = $(CLOCK_BANKS) $(CLOCK_PREDICTOR)
flat_instance_level = $(if $(filter $(1),$(CLOCK_PREDICTOR)),sf_pred,sf_bank)

# Inputs of one session: RUN MODE CORNER
flat_design = $(if $(filter flat,$(1)),$(TOP),$(1))
flat_libs = $(call flat_cell_libs,$(3)) $(if $(filter flat,$(1)),$(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level)))), \
  $(call macro_libs,$(1)) $(if $(filter $(TOP),$(1)),$(foreach block,$(BLOCKS_$(TOP)),$(call flat_view,$(block),$(3)))))
flat_netlists = $(if $(filter flat,$(1)),$(foreach level,$(TOP) $(PARTITIONS),$(call flat_netlist,$(level))),$(call flat_netlist,$(1)))
flat_spefs = . $(call flat_spef,$(call flat_design,$(1)),$(3)) \
  $(if $(filter flat,$(1)),$(foreach instance,$(flat_instances),$(instance) $(call flat_spef,$(call flat_instance_level,$(instance)),$(3))))
flat_sdc = $(FLAT_CONSTRAINTS)/$(call flat_design,$(1))/$(2).sdc

define flat_session_rule
build/flat/$(2)_$(3)/$(1).summary: flow/scripts/flat_timing.tcl $(call flat_libs,$(1),$(2),$(3)) $(call flat_netlists,$(1)) \
  $(filter-out . $(flat_instances),$(call flat_spefs,$(1),$(2),$(3))) $(wildcard $(FLAT_CONSTRAINTS)/$(call flat_design,$(1))/*.sdc) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "flat timing: $(1) in $(2) at the $(3) corner, log in build/flat/$(2)_$(3)/$(1).log"
	@FLAT_RUN=$(1) FLAT_DESIGN=$(call flat_design,$(1)) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	FLAT_LIBS='$(call flat_libs,$(1),$(2),$(3))' \
	FLAT_NETLISTS='$(call flat_netlists,$(1))' \
	FLAT_SPEFS='$(call flat_spefs,$(1),$(2),$(3))' \
	FLAT_SDC=$(call flat_sdc,$(1),$(2)) \
	FLAT_PARTITIONS='$(if $(filter $(PARTITIONS),$(1)),,$(flat_instances))' \
	FLAT_MESH=$(if $(and $(filter flat,$(1)),$(filter $(2),$(FLAT_MESH_MODES))),1,0) \
	FLAT_SUMMARY=$$@ FLAT_PATHS=build/flat/$(2)_$(3)/$(1).paths \
	$(LAYOUT_SHELL) -threads $(FLAT_THREADS) -exit -no_init flow/scripts/flat_timing.tcl \
	  > build/flat/$(2)_$(3)/$(1).log 2>&1 || { tail -20 build/flat/$(2)_$(3)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(1) in $(2) at the $(3) corner wrote no summary"; exit 1; }
endef

flat_summaries = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach run,$(FLAT_RUNS), \
  build/flat/$(mode)_$(corner)/$(run).summary)))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach run,$(FLAT_RUNS), \
  $(eval $(call flat_session_rule,$(run),$(mode),$(corner))))))

.PHONY: flat-timing flat-sessions
flat-sessions: $(flat_summaries)

flat-timing:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-sessions; \
	echo "sessions took $$(( $$(date +%s) - start )) s with $(FLAT_JOBS) at a time of $(FLAT_THREADS) threads"
	$(PYTHON) scripts/flat_timing_table.py build/flat --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --mesh-modes $(FLAT_MESH_MODES) --instances $(flat_instances) --pending signoff/pending \
	  | tee build/flat/table.txt

# Scan enable timing while shifting: scan_en released from its case analysis
# and timed from the slice's port to every scan flop's and clock gate's enable
# across both levels, and from each partition's own port in the partition
# alone, on the netlists, parasitics and constraints that flat timing reads.
# The partitions' shift constraints give the top 1 ns of their 4 ns tester
# budget, which the flat session holds the top's path to each partition to.
SCAN_ENABLE_RUNS = flat $(PARTITIONS)
SCAN_ENABLE_CORNERS = slow fast
SCAN_ENABLE_JOBS = 2
SCAN_ENABLE_THREADS = 1
SCAN_ENABLE_TOP_SHARE = 1000
scan_enable_log = build/scan_enable/$(2)/$(1).log

define scan_enable_rule
.PHONY: scan-enable-$(1)-$(2)
scan-enable-$(1)-$(2): flow/scripts/scan_enable_timing.tcl $(call flat_libs,$(1),shift,$(2)) $(call flat_netlists,$(1)) \
  $(filter-out . $(flat_instances),$(call flat_spefs,$(1),shift,$(2))) $(call flat_sdc,$(1),shift)
	@mkdir -p build/scan_enable/$(2)
	@rm -f $(call scan_enable_log,$(1),$(2))
	@echo "scan enable timing: $(1) at the $(2) corner, log in $(call scan_enable_log,$(1),$(2))"
	@SCAN_ENABLE_RUN=$(1) SCAN_ENABLE_DESIGN=$(call flat_design,$(1)) SCAN_ENABLE_CORNER=$(2) \
	SCAN_ENABLE_LIBS='$(call flat_libs,$(1),shift,$(2))' \
	SCAN_ENABLE_NETLISTS='$(call flat_netlists,$(1))' \
	SCAN_ENABLE_SPEFS='$(call flat_spefs,$(1),shift,$(2))' \
	SCAN_ENABLE_SDC=$(call flat_sdc,$(1),shift) \
	SCAN_ENABLE_PARTITIONS='$(if $(filter flat,$(1)),$(flat_instances))' \
	SCAN_ENABLE_TOP_SHARE=$(SCAN_ENABLE_TOP_SHARE) \
	SCAN_ENABLE_PATHS=build/scan_enable/$(2)/$(1).paths \
	$(LAYOUT_SHELL) -threads $(SCAN_ENABLE_THREADS) -exit -no_init flow/scripts/scan_enable_timing.tcl \
	  > $(call scan_enable_log,$(1),$(2)) 2>&1
endef

scan_enable_sessions = $(foreach corner,$(SCAN_ENABLE_CORNERS),$(foreach run,$(SCAN_ENABLE_RUNS),scan-enable-$(run)-$(corner)))
$(foreach corner,$(SCAN_ENABLE_CORNERS),$(foreach run,$(SCAN_ENABLE_RUNS),$(eval $(call scan_enable_rule,$(run),$(corner)))))

# Run every session, then give each one's verdicts; a session without its
# closing line failed to read or time its inputs
.PHONY: scan-enable-timing
scan-enable-timing:
	@rm -rf build/scan_enable
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(SCAN_ENABLE_JOBS) $(scan_enable_sessions) || true; \
	echo "sessions took $$(( $$(date +%s) - start )) s with $(SCAN_ENABLE_JOBS) at a time of $(SCAN_ENABLE_THREADS) thread"; \
	failed=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  for run in $(SCAN_ENABLE_RUNS); do \
	    log=build/scan_enable/$$corner/$$run.log; \
	    echo "== $$run at the $$corner corner"; \
	    if [ ! -f $$log ]; then echo "FAIL: $$run at the $$corner corner did not start"; failed=1; continue; fi; \
	    grep -E '^(PASS|FAIL|  (latest|earliest|not reached))' $$log || true; \
	    if ! grep -q '^SCAN ENABLE TIMING PASSED' $$log; then \
	      grep -q '^SCAN ENABLE TIMING FAILED' $$log || { tail -5 $$log; echo "FAIL: $$run at the $$corner corner did not finish"; }; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "SCAN ENABLE TIMING PASSED"; else echo "SCAN ENABLE TIMING FAILED"; exit 1; fi
