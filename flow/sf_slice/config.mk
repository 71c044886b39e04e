# Slice top level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice
export FLOW_SCRIPTS_DIR = $(FLOW_DIR)/scripts

export SDC_FILE = $(PROJECT_DIR)/constraints/sf_slice/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries: slow corner, LVT first, with the partitions' own views, from
# the release 1.1 layout that a metal change started from, else from their
# final layouts, else from their trees, else from their placed layouts
PARTITION_VIEWS ?= $(PROJECT_DIR)/build
partition_view = $(firstword $(wildcard $(foreach stage,base final cts place,$(PARTITION_VIEWS)/$(1)/$(stage)/$(1)$(2))))
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(call partition_view,sf_bank,.lef) $(call partition_view,sf_pred,.lef)
export ADDITIONAL_LIBS = $(call partition_view,sf_bank,_slow.lib) $(call partition_view,sf_pred,_slow.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS:_slow.lib=_fast.lib)

# Merge the partitions' final layouts into the GDS; a partition that has
# none yet stays an empty cell, and so do the memories, which have no layout
partition_gds = $(wildcard $(PARTITION_VIEWS)/$(1)/final/$(1).gds)
export ADDITIONAL_GDS = $(call partition_gds,sf_bank) $(call partition_gds,sf_pred)
empty :=
space := $(empty) $(empty)
export GDS_ALLOW_EMPTY = $(subst $(space),,fake.*$(foreach block,sf_bank sf_pred,$(if $(call partition_gds,$(block)),,|$(block))))
# Bar the weakest cells as synthesis does, but leave the hold buffers (HB)
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* \
  I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  DFFHQx4* DFFLQ* SDFL* ICG*

# Floorplan: the 1.4:1 outline of release 1.1 (Snoop filter slice
# specification, section Outline of release 1.1), 12% below release 1.0's,
# around the bank column and the west strip, which holds the predictor and a
# bus band. The bank stack fills the core's height with channels of 1.5 um,
# and the strip takes the width that the banks leave. The floorplan script fails if the stack or the strip no longer
# fits, and the floorplan check if the outline moves.
export DIE_AREA = 0 0 436.59 311.85
export CORE_AREA = 0.54 0.54 436.05 311.31
export SLICE_LOGIC_COLUMN = 15.0
export SLICE_BUS_BAND = 10.0
export SLICE_BANK_CHANNEL = 1.5
export SLICE_STACK_GAP = 1.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/slice_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS_DIR)/slice_pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps and grid
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export TAP_ROW_MIN_WIDTH = 14
export TAP_CHECK_DISTANCE = 30
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS_DIR)/slice_pdn_post.tcl
# M5 straps every 5.4 um and M6 every 10.8 um, half as many as a partition
# has: each M6 row takes vertical tracks with its via stacks to M9, and on
# the narrow west strip the global router's overflow lay on those rows beside
# the predictor (64 tracks at 2.7 and 5.4 um, 15 with M5 at 5.4, 6 with both)
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M8_PITCH = 21.6
# M9 straps 0.64 um wide, a pair every 2.32 um, so that a partition takes a
# via stack onto its M6 straps every 2.32 um and each bump pad covers several
# straps of its supply. The width keeps each stack to two columns of cuts,
# whose M7 landing stays under the deck's 640 nm limit on M7's horizontal
# width, and the spacing is the deck's 500 nm for that width. At a 10.8 um
# pitch the predictor's 31 mW dropped 3.2% in a trial on the floorplan, and
# with 1.6 um straps every 5.4 um the M7 landings were 1.3 um wide (runs r11
# and r12).
export PDN_M9_WIDTH = 0.64
export PDN_M9_PITCH = 2.32
export PDN_M9_SPACING = 0.52
export PDN_M9_OFFSET = 1.0

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and scan
# Placement density 0.55: the column beside the predictor carries every wire
# between the strip's north and south halves, and 0.60 left 64 tracks over
# capacity there while 0.50 spread the logic and lengthened it (151)
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export SCAN_CHAIN_BITS = 36 37 38 39

# Clock tree: the tree builder balances the top's registers alone, and the
# partitions' clock pins hang on a trunk of their own from the port. The
# top's registers are then delayed until they meet the partitions' sinks on
# average, each partition pin until its sinks meet the top's registers, and
# the whole tree until the partition pins reach their target. Repair after
# the constraints are read again.
# The top's registers are aimed 9 ps ahead of the partitions' sinks: aimed
# 4 ps ahead, they came out 7.2 ps after the mean of all sinks at SS in the
# clock report of run r16, their latest 16.2 ps after it, and the routed trim
# lifts only early ones.
export CLOCK_PARTITION_ROUTE_GAIN = -9
export CLOCK_PARTITION_TRUNK = 1
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_MAX_SKEW = 10
# Registers of one clock driver that reach the tree's estimate more than 12 ps
# before the latest get a delay buffer; routing spreads them about 9 ps more.
export CLOCK_TOP_WINDOW = 12
# Once routed, register groups that lie more than 11 ps before the mean of
# all sinks at either corner get a buffer, sized for the least miss at both
# and then for the group nearest the mean, never past 11 ps after it, and
# sized again on the extraction once its nets are routed. Timed flat, a
# partition's pin comes 4.3 ps later at the slow corner than its view shows
# and its sinks' mean 0.9 ps earlier than its own report gives; the fast
# corner's shift is taken as 0.6 of that, as the trees' delays scale.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/route_post.tcl
export CLOCK_ROUTED_WINDOW = 11
export CLOCK_PARTITION_FLAT_SHIFT = 3.4
export CLOCK_PARTITION_FLAT_SHIFT_FAST = 2.1
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_post.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/grt_post.tcl
# Global route reserves, measured as the partitions' are (run r16), in the
# fullest 1% of the gcells about the predictor's south-east corner, where all
# the overflow with the kit's 25% lay: detailed routing filled M3, M5 and M7
# there beyond 75%
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute_reserves.tcl
export ROUTING_LAYER_RESERVES = M3 0.06 M5 0.00 M7 0.11
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
export HOLD_SLACK_MARGIN = 10
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Bring the partition pins to 226 ps with buffers at the root, which move the
# top's registers alike and put the mean of all sinks near 510 ps at SS: the
# banks' sinks lie 284 ps behind their pins on average in release 1.3 (262 ps
# in release 1.2, when the pins were brought to 250 ps)
export CLOCK_LATENCY_TARGET = 226
export CLOCK_LATENCY_AT = partition_pins
export CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The top's registers take SLVT delay buffers, which lose about as much of
# their delay from the slow to the fast corner as the partitions' trees do:
# with LVT ones a top balanced at SS lay 9 ps early at FF (run r16), its
# earliest registers 19.9 ps before the mean of all sinks. The routed trims
# choose from both flavors.
export CLOCK_TOP_DELAY_CELLS = BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_ROUTED_TRIM_CELLS = $(CLOCK_TOP_DELAY_CELLS) $(CLOCK_DELAY_CELLS)

# Spare cells, placed after the clock tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl

# Final report: M8 and M9 resistance per micron for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS_DIR)/final_pre.tcl
export UPPER_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
