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

.PHONY: views-place-$(1) views-cts-$(1) report-place-$(1) picture-$(1)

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

endef

PICTURE_WIDTH_sf_bank = 1000
PICTURE_WIDTH_sf_pred = 160
PICTURE_WIDTH_sf_slice = 700

$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# Clock insertion and skew against the clock plan, at the slow corner. A
# partition is measured on its last stage alone. The slice is measured across
# both levels on the final netlists and parasitics of every level once they
# exist, else on its own last stage with the partitions' own figures.
clock_stage = $(lastword $(foreach stage,cts final,$(wildcard build/$(1)/$(stage)/$(1).def)))
clock_libs = $(SLOW_CELL_LIBS) $(sort $(foreach level,$(LEVELS),$(call macro_libs,$(level))))
clock_odb = $(call results,$(1))/$(if $(findstring /final/,$(call clock_stage,$(1))),6_final,4_cts).odb
CLOCK_BANKS = u_bank0 u_bank1 u_bank2 u_bank3
CLOCK_PREDICTOR = u_pred
slice_flat = $(and $(wildcard build/sf_slice/final/sf_slice.spef),$(wildcard build/sf_bank/final/sf_bank.spef),$(wildcard build/sf_pred/final/sf_pred.spef))

define clock_rules

.PHONY: clock-$(1)
clock-$(1):
	@test -n "$$(call clock_stage,$(1))" || { echo "$(1) has no clock tree yet"; exit 1; }
	$(if $(filter $(1),sf_pred),@test -f build/sf_bank/clock/summary.txt || { echo "the predictor is matched to the mean of make clock-sf_bank; run that first"; exit 1; })
	mkdir -p build/$(1)/clock
	@CLOCK_LEVEL=$(1) CLOCK_CORNER=slow CLOCK_LIBS='$$(clock_libs) $$(if $$(filter $(1),$(TOP)),$$(filter %_slow.lib,$$(call read_views,$(1))))' \
	CLOCK_RC_TCL=$(ASAP7_DIR)/setRC.tcl \
	CLOCK_SUMMARY=build/$(1)/clock/summary.txt \
	CLOCK_MATCH_MEAN='$$(if $$(filter $(1),sf_pred),$$(word 4,$$(file <build/sf_bank/clock/summary.txt)))' \
	CLOCK_PARTITION_SUMMARIES='sf_bank build/sf_bank/clock/summary.txt sf_pred build/sf_pred/clock/summary.txt' \
	$$(if $$(and $$(filter $(1),$(TOP)),$$(slice_flat)), \
	  CLOCK_NETLISTS='build/sf_slice/final/sf_slice.v build/sf_bank/final/sf_bank.v build/sf_pred/final/sf_pred.v' \
	  CLOCK_SPEFS='. build/sf_slice/final/sf_slice.spef $$(foreach bank,$$(CLOCK_BANKS),$$(bank) build/sf_bank/final/sf_bank.spef) $$(CLOCK_PREDICTOR) build/sf_pred/final/sf_pred.spef', \
	  CLOCK_ODB=$$(call clock_odb,$(1)) \
	  $$(if $$(findstring /final/,$$(call clock_stage,$(1))),CLOCK_SPEFS='. build/$(1)/final/$(1).spef')) \
	$(LAYPNR) -exit -no_init flow/scripts/clock_report.tcl 2>&1 | tee build/$(1)/clock/report.txt | grep -E '^(PASS|FAIL|CLOCK|sinks|all levels|partition|  )'; \
	grep -q '^CLOCK REPORT PASSED' build/$(1)/clock/report.txt

endef

$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level))))

# The slice's tree aligns the partitions' clock pins to their own means
$(foreach partition,$(PARTITIONS),$(eval build/$(partition)/clock/summary.txt: \
  $(call clock_stage,$(partition)) ; $$(MAKE) --no-print-directory clock-$(partition)))
build/$(TOP)/stamps/cts: $(foreach partition,$(PARTITIONS),build/$(partition)/clock/summary.txt)
