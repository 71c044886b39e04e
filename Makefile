# gerbil-sf build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.SUFFIXES:
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# Threads of every tool. The count is an input of each stage, since runs
# repeat exactly only at a fixed count, so builds and CI use the same one.
THREADS ?= 4

PARTITIONS = sf_bank sf_pred
TOP = sf_slice
LEVELS = $(PARTITIONS) $(TOP)
STAGES = floorplan place cts route final

# Threshold flavors for synthesis and layout, the first giving flops and clock buffers
VT_FLAVORS = LVT SLVT
SLVT_MAX_SHARE = 0.25

# Bar the kit's weakest cells, scan cells until scan is inserted, clock gates
# outside synthesis, and flops without a rising-edge scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*

# Macros and hardened partitions of each level
MACROS_sf_bank = fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACROS_sf_pred = fakeregfile_128x64
MACROS_sf_slice =
BLOCKS_sf_bank =
BLOCKS_sf_pred =
BLOCKS_sf_slice = sf_bank sf_pred

# Floorplan and scan targets held by the floorplan check
UTILIZATION_sf_bank = 62
UTILIZATION_sf_pred = 64
# Die width and height in um (specification, sections Outline at RTL freeze and
# Outline of release 1.1); the flow's configurations give the same outline
OUTLINE_sf_bank = 381.240 75.870
OUTLINE_sf_pred = 25.812 125.820
OUTLINE_sf_slice = 436.590 311.850
SCAN_CHAINS_sf_bank = 8
SCAN_CHAINS_sf_pred = 4
SCAN_CHAINS_sf_slice = 4
TOP_LAYER_sf_bank = M6
TOP_LAYER_sf_pred = M6
TOP_LAYER_sf_slice = M7

# Sources of a level, in the order of its file list
list_sources = $(shell sed -e 's://.*::' $(1))
sources = $(call list_sources,designs/$(1).f)

# A change in metal alone sets ECO_LEVEL to its change list and
# SYNTH_LIST_LEVEL to the file list of the release that it starts from. The
# base layers are then synthesized from that RTL and laid out as in that
# release, and a scripted stage applies the change list to the routed
# layout. Sign-off compares the result with the RTL of designs/LEVEL.f,
# synthesized again. Release 1.3 has no metal change.
synth_list = $(or $(SYNTH_LIST_$(1)),designs/$(1).f)

include tools/tools.mk
include flow/flow.mk

.PHONY: all synth help
all: $(foreach level,$(LEVELS),final-$(level))
synth: $(foreach level,$(LEVELS),synth-$(level))

help:
	@echo "synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL final-LEVEL, LEVEL one of $(LEVELS)"
	@echo "equiv-LEVEL checks-LEVEL early-LEVEL sim-LEVEL clock-LEVEL clock-fast-LEVEL route-check-LEVEL spare-check-LEVEL route-fill-LEVEL layout-compare-LEVEL"
	@echo "scan-LEVEL resetx-LEVEL flat-timing scan-enable-timing handoff model bench-mutants errata-sf_bank errata-sf_slice signoff clean"
	@echo "scan-LEVEL and resetx-LEVEL take NETLIST_LEVEL for another netlist than the level's last"

# Rewrite a stamp only when the content of its inputs or its settings
# change, and name what changed
define stamp
	@mkdir -p $(@D)
	@{ echo 'settings $(2)'; sha256sum $(1) < /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  if [ -f $@ ]; then { diff $@ $@.new || true; } | awk '/^> / && shown++ < 5 { print "  changed: " substr($$0, 3) }'; fi; \
	  mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Layout flow of a level, on the floorplan, scan and layout settings of flow/LEVEL
results = $(abspath build/$(1)/orfs)/results/asap7/$(1)/base
# The same folder as the stamps name it, so that they do not follow the checkout's path
stage_results = build/$(1)/orfs/results/asap7/$(1)/base
stage_files = $(shell $(PYTHON) scripts/flow_inputs.py $(1) $(2))

# The GDS of a level with partitions, each library cell as drawn in its own
# library: the merge adds a partition's copy of a standard cell or via to the
# one already there (flow/scripts/gds_libraries.py)
CELL_GDS = $(foreach vt,$(VT_FLAVORS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
define merged_gds
GDS_IN=$(call results,$(1))/6_final.gds GDS_OUT=build/$(1)/final/$(1).gds GDS_TOP=$(1) \
	GDS_LIBRARIES='$(CELL_GDS) $(foreach block,$(BLOCKS_$(1)),build/$(block)/final/$(block).gds)' \
	  klayout -zz -r flow/scripts/gds_libraries.py
endef
flow_settings = $(THREADS)
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath build/$(1)/orfs) \
  DESIGN_NICKNAME=$(1) \
  FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) \
  $(call flow_tool_vars,$(1)) \
  CLOCK_PARTITION_MEANS='$(call partition_clock_means,$(1))' \
  CLOCK_PARTITION_SINKS='$(call partition_clock_sinks,$(1))' \
  CLOCK_PARTITION_MEANS_FAST='$(call partition_clock_means_fast,$(1))' \
  -o $(call results,$(1))/1_2_yosys.v \
  -o $(call results,$(1))/1_2_yosys.sdc
# Partition views for the top: those of the final layout, or with
# PARTITION_VIEW_STAGE=cts or place those of the tree or the placed layout
# until the final exists. The stamp covers the views that the top's flow
# reads, the latest stage first.
PARTITION_VIEW_STAGE ?= final
partition_views = build/$(1)/$(2)/$(1).lef build/$(1)/$(2)/$(1)_slow.lib build/$(1)/$(2)/$(1)_fast.lib
block_views = $(foreach block,$(BLOCKS_$(1)),$(call partition_views,$(block),$(PARTITION_VIEW_STAGE)))
view_stage = $(firstword $(foreach stage,base final cts place,$(if $(wildcard build/$(1)/$(stage)/$(1).lef),$(stage))) place)
read_views = $(foreach block,$(BLOCKS_$(1)),$(call partition_views,$(block),$(call view_stage,$(block))) \
  $(if $(filter final,$(call view_stage,$(block))),build/$(block)/final/$(block).gds))

# Partitions' mean clock arrival behind their pins, from their clock
# reports, which the top's tree balances its own registers against
partition_clock_summaries = $(foreach block,$(BLOCKS_$(1)),build/$(block)/clock/summary.txt build/$(block)/clock/fast_summary.txt)
partition_clock_means = $(foreach block,$(BLOCKS_$(1)),$(block) $(word 4,$(file <build/$(block)/clock/summary.txt)))
partition_clock_means_fast = $(foreach block,$(BLOCKS_$(1)),$(block) $(word 4,$(file <build/$(block)/clock/fast_summary.txt)))
partition_clock_sinks = $(foreach block,$(BLOCKS_$(1)),$(block) $(word 2,$(file <build/$(block)/clock/summary.txt)))

# The netlist after the last stage that has run
last_netlist = $(lastword build/$(1)/synth/$(1).v $(wildcard $(foreach stage,place cts route final,build/$(1)/$(stage)/$(1).v)))

# Remove a stage's results and exports and those after it, so that the flow
# redoes them and no later export outlives its layout
# The later stages' stamps go too: make remembers that their exports existed,
# and would otherwise take them as up to date when the stage's output came out
# the same as before.
clear_from = rm -rf $(foreach number,$(wordlist $(1),6,1 2 3 4 5 6),$(call results,$(2))/$(number)_*) \
  $(foreach stage,$(wordlist $(1),6,floorplan floorplan place cts route final),build/$(2)/$(stage)) \
  $(foreach stage,$(wordlist $(word $(1),2 3 4 5 6 7),6,- place - cts route final),build/$(2)/stamps/$(stage))

# The level synthesized again from its own RTL, which sign-off and the
# equivalence check compare the changed layout with
define resynth_rules
.PHONY: resynth-$(1)
resynth-$(1): build/$(1)/resynth/$(1).v
build/$(1)/stamps/resynth: FORCE
	$$(call stamp,$$(call synth_inputs,$(1),designs/$(1).f) tools/tools.mk,$$(VT_FLAVORS) $$(DONT_USE_CELLS) $$(SYNTH_EFFORT))
build/$(1)/resynth/$(1).v: build/$(1)/stamps/resynth
	$$(call synthesize,$(1),build/$(1)/resynth,designs/$(1).f)

# The final netlist against the base layers' RTL, which the change must break
# at the registers that it changes; the prover's points are in the folder
.PHONY: equiv-base-$(1)
equiv-base-$(1): build/$(1)/final/$(1).v
	$$(call prove,$(1),$$<,$(SYNTH_LIST_$(1)),build/$(1)/synth/stages,build/$(1)/equiv_base)
endef

define level_rules

.PHONY: synth-$(1) $(foreach stage,$(STAGES),$(stage)-$(1)) equiv-$(1) checks-$(1) early-$(1) sim-$(1) \
  scan-$(1) resetx-$(1)

synth-$(1): build/$(1)/synth/$(1).v
build/$(1)/stamps/synth: FORCE
	$$(call stamp,$$(call synth_inputs,$(1),$$(call synth_list,$(1))) tools/tools.mk,$$(VT_FLAVORS) $$(DONT_USE_CELLS) $$(SYNTH_EFFORT))
build/$(1)/synth/$(1).v: build/$(1)/stamps/synth
	$$(call synthesize,$(1),build/$(1)/synth,$$(call synth_list,$(1)))

$(if $(ECO_$(1)),$(call resynth_rules,$(1)))

floorplan-$(1): build/$(1)/floorplan/$(1).def
build/$(1)/stamps/floorplan: build/$(1)/synth/$(1).v $(call block_views,$(1)) FORCE
	$$(call stamp,$$< $$(call read_views,$(1)) $$(wildcard constraints/$(1)/*.sdc) tools/tools.mk \
	  $$(call stage_files,$(1),floorplan),$$(flow_settings))
build/$(1)/floorplan/$(1).def: build/$(1)/stamps/floorplan
	$$(call clear_from,1,$(1))
	mkdir -p $$(call results,$(1))
	cp build/$(1)/synth/$(1).v $$(call results,$(1))/1_2_yosys.v
	echo "source $$(abspath constraints/$(1)/flow.sdc)" > $$(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) floorplan
	$$(call write_layout,$(1),$$(call results,$(1))/2_1_floorplan.odb,build/$(1)/floorplan/initial)
	$$(call write_layout,$(1),$$(call results,$(1))/2_floorplan.odb,build/$(1)/floorplan)

place-$(1): build/$(1)/place/$(1).def
build/$(1)/stamps/place: build/$(1)/floorplan/$(1).def FORCE
	$$(call stamp,$$(call stage_results,$(1))/2_floorplan.odb $$(call stage_files,$(1),place),$$(flow_settings))
build/$(1)/place/$(1).def: build/$(1)/stamps/place
	$$(call clear_from,3,$(1))
	$$(call orfs,$(1)) place
	$$(call write_layout,$(1),$$(call results,$(1))/3_place.odb,build/$(1)/place)

cts-$(1): build/$(1)/cts/$(1).def
build/$(1)/stamps/cts: build/$(1)/place/$(1).def $(call partition_clock_summaries,$(1)) FORCE
	$$(call stamp,$$(call stage_results,$(1))/3_place.odb $$(call stage_files,$(1),cts) \
	  $(call partition_clock_summaries,$(1)),$$(flow_settings))
build/$(1)/cts/$(1).def: build/$(1)/stamps/cts
	$$(call clear_from,4,$(1))
	$$(call orfs,$(1)) cts
	$$(call write_layout,$(1),$$(call results,$(1))/4_cts.odb,build/$(1)/cts)

route-$(1): build/$(1)/route/$(1).def
build/$(1)/stamps/route: build/$(1)/cts/$(1).def FORCE
	$$(call stamp,$$(call stage_results,$(1))/4_cts.odb $$(call stage_files,$(1),route),$$(flow_settings))
build/$(1)/route/$(1).def: build/$(1)/stamps/route
	$$(call clear_from,5,$(1))
	$$(call orfs,$(1)) route
	$$(call write_layout,$(1),$$(call results,$(1))/5_route.odb,build/$(1)/route)

final-$(1): build/$(1)/final/$(1).def
build/$(1)/stamps/final: build/$(1)/route/$(1).def FORCE
	$$(call stamp,$$(call stage_results,$(1))/5_route.odb $$(call stage_files,$(1),final) \
	  $(if $(ECO_$(1)),flow/base/$(1).sha256 $(ECO_$(1)) flow/scripts/eco_metal.tcl) \
	  $(if $(BLOCKS_$(1)),flow/scripts/gds_libraries.py $(foreach block,$(BLOCKS_$(1)),build/$(block)/final/$(block).gds)),$$(flow_settings))
build/$(1)/final/$(1).def: build/$(1)/stamps/final
	$$(call clear_from,6,$(1))
	$$(call orfs,$(1)) finish
	$$(call base_layout,$(1))
	$(if $(ECO_$(1)),$$(call metal_change,$(1)))
	mkdir -p build/$(1)/final
	$(if $(filter $(1),$(PARTITIONS)),$$(call abstracts,$(1),build/$(1)/final))
	for kind in odb v sdc spef $(if $(BLOCKS_$(1)),,gds) def; do cp $$(call results,$(1))/6_final.$$$$kind build/$(1)/final/$(1).$$$$kind; done
	$(if $(BLOCKS_$(1)),$$(call merged_gds,$(1)))

$(if $(filter $(1),$(PARTITIONS)),$(call partition_views,$(1),final) build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def ;)
$(if $(filter $(1),$(PARTITIONS)),$(call partition_views,$(1),place) &: build/$(1)/place/$(1).def
	$$(call place_views,$(1)))
$(if $(filter $(1),$(PARTITIONS)),$(call partition_views,$(1),cts) &: build/$(1)/cts/$(1).def
	$$(call cts_views,$(1)))

equiv-$(1): $$(call last_netlist,$(1))
	$$(call prove,$(1),$$<,,$(if $(ECO_$(1)),build/$(1)/resynth/stages))

sim-$(1):
	$$(call simulate,$(1))

scan-$(1): $(GATE_CELLS)
	@failed=0; \
	$(if $(BLOCKS_$(1)),$$(call scan_check,$(1),build/$(1)/scan/top,$$(NETLIST_$(1)),,$$(call block_netlists,$(1)),$$(call scan_bits,$(1))); \
	$$(call scan_check,$(1),build/$(1)/scan/flat,$$(NETLIST_$(1)),$$(call block_netlists,$(1)),,),$$(call scan_check,$(1),build/$(1)/scan,$$(NETLIST_$(1)),,,)); \
	exit $$$$failed

resetx-$(1): $(GATE_CELLS)
	@failed=0; \
	$$(call resetx_check,$(1),build/$(1)/resetx,$$(NETLIST_$(1)),$$(call block_netlists,$(1))); \
	exit $$$$failed

early-$(1): $$(or $$(wildcard build/$(1)/place/$(1).def),build/$(1)/synth/$(1).v)
	signoff run signoff/$(1).toml --early $$< --out build/$(1)/signoff-early -j $$(THREADS)

checks-$(1): build/$(1)/synth/$(1).v build/$(1)/floorplan/$(1).def build/$(1)/place/$(1).def
	$$(PYTHON) scripts/cell_summary.py $$< --max-share SLVT=$$(SLVT_MAX_SHARE)
	$$(if $$(wildcard build/$(1)/final/$(1).v),,$$(error checks-$(1) needs the final netlist; run make final-$(1) first))
	$$(PYTHON) scripts/cell_summary.py build/$(1)/final/$(1).v --max-share SLVT=$$(SLVT_MAX_SHARE)
	$$(call check_floorplan,$(1))

endef

# Gate-level checks: the netlist of each level is its last unless NETLIST_LEVEL
# names another, and the top links those of its partitions
GATE_CELLS = build/cells/asap7_cells.v
GATE_MODELS = $(sort $(wildcard tb/macros/*.sv))
GATE_SIM_SECONDS = 900
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $$(call last_netlist,$(level))))
block_netlists = $(foreach block,$(BLOCKS_$(1)),$(NETLIST_$(block)))
scan_bits = $(shell sed -n -e 's/^export SCAN_CHAIN_BITS *= *//p' flow/$(1)/config.mk)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Cell models of every threshold flavor, from the kit's, with the project's clock gate model
$(GATE_CELLS): scripts/cell_models.py $(GATE_MODELS)
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(ASAP7_DIR)/verilog/stdcell --flavors $(foreach vt,$(VT_FLAVORS),$(call vt_tag,$(vt))) \
	  --skip $(GATE_MODELS) --out $@

# scan_check LEVEL FOLDER NETLIST LINKED EMPTY BITS: trace the chains of the
# netlist (those on BITS, or all), then flush a pattern through them; sets
# failed=1 on a failure
define scan_check
rm -rf $(2); mkdir -p $(2); start=$$(date +%s); this=0; \
echo "scan chains of $(1) in $(3) $(4)"; \
$(PYTHON) scripts/gate_bench.py scan --top $(1) --netlist $(3) --link $(4) --stub $(5) \
  $(if $(6),--chains '$(6)') --cells $(GATE_CELLS) --models $(GATE_MODELS) \
  --bench tb/gates/scan_shift_tb.sv --out $(2) 2>&1 | tee $(2)/trace.log || this=1; \
if [ -f $(2)/files.f ]; then \
  echo "shift simulation, log in $(2)/sim.log"; \
  timeout $(GATE_SIM_SECONDS) $(call gate_sim,$(2)/files.f,scan_shift_tb,$(2)/sim.log) || { echo "simulator exit $$?"; this=1; }; \
  grep -E '^(SCAN CHAIN|shifting)' $(2)/sim.log || true; \
  $(PYTHON) scripts/gate_bench.py verdict scan $(2)/sim.log --chains $(2)/chains.tsv || this=1; \
else \
  this=1; \
fi; \
echo "scan check of $(1) in $(2): $$([ $$this = 0 ] && echo passed || echo FAILED), $$(($$(date +%s) - start)) s"; \
[ $$this = 0 ] || failed=1
endef

# resetx_check LEVEL FOLDER NETLIST LINKED: reset the netlist from unknown
# state and check its control outputs; sets failed=1 on a failure.
# RESETX_FIELDS=known drives the idle data fields to 0 instead of x.
RESETX_FIELDS ?= unknown
define resetx_check
rm -rf $(2); mkdir -p $(2); start=$$(date +%s); this=0; \
echo "reset of $(1) from unknown state in $(3) $(4)"; \
$(PYTHON) scripts/gate_bench.py reset --top $(1) --netlist $(3) --link $(4) --need $(BLOCKS_$(1)) \
  --cells $(GATE_CELLS) --models $(GATE_MODELS) --bench tb/gates/$(1)_reset_x_tb.sv --out $(2) || this=1; \
if [ $$this = 0 ]; then \
  echo "reset simulation, log in $(2)/sim.log"; \
  timeout $(GATE_SIM_SECONDS) $(call gate_sim,$(2)/files.f,$(1)_reset_x_tb,$(2)/sim.log,$(if $(filter known,$(RESETX_FIELDS)),+known_fields)) \
    || { echo "simulator exit $$?"; this=1; }; \
  grep -E '^(RESETX OUTPUT|not checked|ERROR|reset|initialization|both|response|prediction)' $(2)/sim.log || true; \
  $(PYTHON) scripts/gate_bench.py verdict resetx $(2)/sim.log || this=1; \
fi; \
echo "reset check of $(1) in $(2): $$([ $$this = 0 ] && echo passed || echo FAILED), $$(($$(date +%s) - start)) s"; \
[ $$this = 0 ] || failed=1
endef

# A partition's timing views, one corner a session, from an SDC without the
# port driver, which the views would otherwise count into every arc; the
# typical one is for the top's power and drop. abstracts LEVEL FOLDER
define abstracts
	cp $(call results,$(1))/6_final.sdc $(call results,$(1))/6_final.sdc.full
	grep -v '^set_driving_cell' $(call results,$(1))/6_final.sdc.full > $(call results,$(1))/6_final.sdc
	$(call orfs,$(1)) do-generate_abstract CORNERS=slow
	$(call orfs,$(1)) do-generate_abstract CORNERS=fast
	$(call orfs,$(1)) do-generate_abstract CORNERS=typ TYP_LIB_FILES='$(TYPICAL_CELL_LIBS) $(call macro_libs,$(1)) \
	  $(foreach block,$(BLOCKS_$(1)),$(abspath build/$(block)/final/$(block)_typ.lib))'
	mv $(call results,$(1))/6_final.sdc.full $(call results,$(1))/6_final.sdc
	$(if $(filter $(1),$(PARTITIONS)),$(PYTHON) scripts/split_supply_pins.py $(call results,$(1))/$(1).lef \
	  --layer $(TOP_LAYER_$(1)) --piece $(SUPPLY_PIN_PIECE_UM) --overlap $(SUPPLY_PIN_OVERLAP_UM))
	mkdir -p $(2)
	cp $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1)_fast.lib \
	  $(call results,$(1))/$(1)_typ.lib $(2)/
endef

# The routed layout before any metal change, which the layout compare takes
# as its base. Under a metal change its DEF and netlist must equal those of
# the release that the change starts from, by the checksums in flow/base.
define base_layout
	rm -rf build/$(1)/base
	mkdir -p build/$(1)/base
	for kind in odb v sdc spef def gds; do cp $(call results,$(1))/6_final.$$kind build/$(1)/base/$(1).$$kind; done
	$(if $(ECO_$(1)),sha256sum --check --strict flow/base/$(1).sha256 \
	  || { echo "the rebuilt base layout of $(1) is not that of the release in flow/base"; exit 1; })
endef

# The metal change on the routed base layout: the release 1.1 views stay in
# build/LEVEL/base for the slice's own layout, and the final report and GDS
# are written again from the changed layout
define metal_change
	$(call abstracts,$(1),build/$(1)/base)
	$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/eco_metal.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=$(abspath build/$(1)/base/$(1).odb) ECO_CHANGES=$(abspath $(ECO_$(1))) \
	  ECO_OUT_ODB=$(call results,$(1))/6_1_fill.odb ECO_NETS=$(abspath build/$(1)/base/eco_nets.txt)
	rm -f $(call results,$(1))/6_final.* $(call results,$(1))/6_1_merged.gds
	$(call orfs,$(1)) do-6_final.sdc do-6_report do-gds
endef


# A partition's supply straps are its pins, and the top's drop analysis joins
# a pin's current at the pin's centre. The abstract gives each strap as
# pieces of about the top's M9 pitch, which overlap by more than the widest
# via onto them, so that the current enters along the strap.
SUPPLY_PIN_PIECE_UM = 10.8
SUPPLY_PIN_OVERLAP_UM = 2.0

# Floorplan and scan targets, on the core before macros cut its rows and on the placed layout
flow_variable = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)/orfs) print-$(2) | sed -n -e 's/^$(2): //p')
define check_floorplan
	openroad -python -exit scripts/check_floorplan.py \
	  --level $(1) \
	  --netlist build/$(1)/synth/$(1).v \
	  --floorplan build/$(1)/floorplan/initial/$(1).def \
	  --placed build/$(1)/place/$(1).def \
	  --lef $(ASAP7_TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(filter %.lef,$(call read_views,$(1))) \
	  --utilization '$(UTILIZATION_$(1))' --pending signoff/pending \
	  --outline '$(OUTLINE_$(1))' \
	  --scan-chains $(SCAN_CHAINS_$(1)) \
	  --top-layer $(TOP_LAYER_$(1)) \
	  --flow-top-layer '$(call flow_variable,$(1),MAX_ROUTING_LAYER)' \
	  --halo '$(call flow_variable,$(1),MACRO_PLACE_HALO)'
endef

# Hand-off views of every level in one folder, with their listing. The
# slice's own abstract and timing views are written as the partitions' are.
# The kit has one set of extraction rules, so the slow and the fast SPEF are
# the same extraction under each corner's name.
HANDOFF = build/handoff
HANDOFF_MODES = func capture shift
HANDOFF_FILES_PER_LEVEL = 12
handoff_sdc_libs = $(SLOW_CELL_LIBS) $(call macro_libs,$(1)) $(foreach block,$(BLOCKS_$(1)),build/$(block)/final/$(block)_slow.lib)

$(call partition_views,$(TOP),final) build/$(TOP)/final/$(TOP)_typ.lib &: build/$(TOP)/final/$(TOP).def
	$(call abstracts,$(TOP),build/$(TOP)/final)

define handoff_level
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	cp $(foreach kind,.gds .lef .v _slow.lib _fast.lib _typ.lib,build/$(1)/final/$(1)$(kind)) $(HANDOFF)/$(1)/
	cp build/$(1)/final/$(1).spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp build/$(1)/final/$(1).spef $(HANDOFF)/$(1)/$(1)_fast.spef
	for mode in $(HANDOFF_MODES); do \
	  echo "constraints of $(1) in $$mode"; \
	  MODE_SDC_LIBS='$(call handoff_sdc_libs,$(1))' MODE_SDC_NETLIST=build/$(1)/final/$(1).v MODE_SDC_DESIGN=$(1) \
	  MODE_SDC_SPEF=build/$(1)/final/$(1).spef MODE_SDC_SOURCE=constraints/$(1)/$$mode.sdc \
	  MODE_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	  $(LAYOUT_SHELL) -exit -no_init scripts/write_mode_sdc.tcl > $(HANDOFF)/logs/$(1)_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(1)_$$mode.log; exit 1; }; \
	done
	LAYOUT_ODB=build/$(1)/final/$(1).odb PIN_ORDER_OUT=$(HANDOFF)/$(1)/$(1)_pins.csv \
	  $(LAYOUT_SHELL) -exit -no_init scripts/pin_order.tcl > $(HANDOFF)/logs/$(1)_pins.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_pins.log; exit 1; }
endef

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),build/$(level)/final/$(level).def build/$(level)/final/$(level).lef)
	rm -rf $(HANDOFF)
	$(call handoff_level,sf_bank)
	$(call handoff_level,sf_pred)
	$(call handoff_level,sf_slice)
	$(PYTHON) scripts/handoff_listing.py $(HANDOFF) --levels $(LEVELS) --expect $(HANDOFF_FILES_PER_LEVEL)
	$(PYTHON) scripts/pin_table_check.py --notes doc/integration.rst --pins $(HANDOFF)/$(TOP)/$(TOP)_pins.csv
	$(PYTHON) scripts/pin_table_check.py --notes doc/integration.rst --pins $(HANDOFF)/sf_bank/sf_bank_pins.csv \
	  --title 'Bank pin order on the west edge, north to south'
	$(PYTHON) scripts/pin_table_check.py --notes doc/integration.rst --pins $(HANDOFF)/sf_pred/sf_pred_pins.csv \
	  --title 'Predictor pin order on the west edge, north to south'

.PHONY: model signoff clean bench-mutants errata-sf_bank errata-sf_slice
model:
	$(MAKE) -C model/murphi all

# The bank's soft error bench against the sign-off survivors that it was
# written for, each applied to a copy of the checkout, and the clean copy
bench-mutants:
	$(PYTHON) scripts/bench_mutants.py --threads $(THREADS) --work build/sf_bank/mutants

# The soft error bench's own runs on the bank's final netlist, or on
# GATE_ERROR_NETLIST, with the tag macros under their netlist names
GATE_ERROR = build/sf_bank/gates_error
GATE_ERROR_NETLIST ?= build/sf_bank/final/sf_bank.v
.PHONY: gates-error-sf_bank
gates-error-sf_bank: $(GATE_CELLS)
	rm -rf $(GATE_ERROR)
	mkdir -p $(GATE_ERROR)
	$(PYTHON) scripts/bench_runs.py sf_bank $(GATE_ERROR)
	{ echo +incdir+tb; echo +define+GATE_LEVEL; printf '%s\n' $(GATE_MODELS) rtl/sf_pkg.sv $(GATE_CELLS) \
	  $(GATE_ERROR_NETLIST) model/sf_bank_model.sv tb/sf_bank_error_tb.sv; } > $(GATE_ERROR)/files.f
	$(call gate_runs,$(GATE_ERROR)/files.f,$(GATE_ERROR)/own_runs.txt,sf_bank_error_tb,$(GATE_ERROR))

# The soft error bench's runs that show the bank's errata, each of which must
# fail at the check listed for it in scripts/bench_runs.py. It fails while
# none is listed, so CI and make signoff leave it out.
errata-sf_bank:
	$(call run_errata,sf_bank)

# The slice bench's runs that show the slice's errata, judged alike and left
# out alike while none is listed
errata-sf_slice:
	$(call run_errata,sf_slice)

# Every level from a clean build to GDS, then sign-off and the project's own
# checks. The partitions are signed off side by side first, since the slice's
# levels check reads their whole runs on the same GDS and RTL.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS = build/signoff-logs
signoff:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "commit or stash the changes first"; git status --short; exit 1; }
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff $(SIGNOFF_LOGS) build/flat
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) $(foreach level,$(LEVELS),synth-$(level)) $(foreach level,$(LEVELS),$(if $(ECO_$(level)),resynth-$(level)))
	$(MAKE) -j2 $(foreach level,$(PARTITIONS),final-$(level))
	$(MAKE) final-$(TOP)
	failed=0; pids=""; \
	for level in $(PARTITIONS); do \
	  echo "sign-off of $$level, log in $(SIGNOFF_LOGS)/$$level.log"; \
	  signoff run signoff/$$level.toml --out build/signoff/$$level -j $(THREADS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 2 $(foreach level,$(PARTITIONS),$(SIGNOFF_LOGS)/$(level).log); \
	echo "sign-off of $(TOP), log in $(SIGNOFF_LOGS)/$(TOP).log"; \
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/$(TOP).log 2>&1 || failed=1; \
	tail -n 2 $(SIGNOFF_LOGS)/$(TOP).log; \
	for level in $(LEVELS); do \
	  $(MAKE) checks-$$level equiv-$$level || failed=1; \
	  $(MAKE) route-check-$$level spare-check-$$level layout-compare-$$level clock-$$level clock-fast-$$level || failed=1; \
	  $(MAKE) scan-$$level || failed=1; \
	  $(MAKE) resetx-$$level || failed=1; \
	done; \
	$(MAKE) gates-error-sf_bank || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	$(MAKE) scan-enable-timing || failed=1; \
	$(MAKE) macro-pin-width-$(TOP) || failed=1; \
	grep -h '^SIGNOFF' $(foreach level,$(LEVELS),$(SIGNOFF_LOGS)/$(level).log); \
	exit $$failed

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff
