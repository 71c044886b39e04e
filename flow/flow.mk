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

# LEFs that a level's picture needs: technology, cells, macros and partitions
picture_lefs = $(ASAP7_TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) \
  $(foreach block,$(BLOCKS_$(1)),$(firstword $(wildcard build/$(block)/final/$(block).lef build/$(block)/place/$(block).lef)))

define flow_rules

.PHONY: views-place-$(1) report-place-$(1) picture-$(1)

views-place-$(1): build/$(1)/place/$(1).def
	$$(call place_views,$(1))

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
