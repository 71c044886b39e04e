# Predictor partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = sf_pred
export DESIGN_NICKNAME = sf_pred
export FLOW_SCRIPTS_DIR = $(FLOW_DIR)/scripts

export SDC_FILE = $(PROJECT_DIR)/constraints/sf_pred/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries: slow corner, LVT first, with the counter memories
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# Bar the weakest cells as synthesis does, but leave the hold buffers (HB)
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* \
  I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  DFFHQx4* DFFLQ* SDFL* ICG*

# Floorplan: the outline frozen at RTL freeze (Snoop filter slice
# specification, section Outline at RTL freeze), die and core given outright.
# It was drawn so: a counter pair and its halos set the width, 64% of the
# core from synthesized cells and macros the height. The floorplan script
# fails if the pairs no longer fit, and the floorplan check if the outline
# or utilization moves.
export DIE_AREA = 0 0 25.812 125.82
export CORE_AREA = 0.54 0.54 25.272 125.28
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/pred_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS_DIR)/pred_pins.tcl

# Macros: one facing pair for each copy, copy 0 north and copy 1 south
# The pairs and their halos take the whole core width, so every micron of
# channel and halo is taken from the rows: a 6 um channel and 1 um halos
# leave 1,380 um2 of rows, where 8 and 2 left 1,040 um2, which the scan
# flops, the tree and the hold buffers filled to 99%.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS_DIR)/pred_macros.tcl
export PRED_PIN_CHANNEL = 6.0
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Taps and grid
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export TAP_ROW_MIN_WIDTH = 14
export TAP_CHECK_DISTANCE = 30
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/partition_pdn.tcl
export PDN_M5_PITCH = 2.7
export PDN_M6_PITCH = 5.4

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Global route reserves, measured as the bank's are (run r16): detailed
# routing filled M3 and M5 beyond the kit's 75%
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute_reserves.tcl
export ROUTING_LAYER_RESERVES = M3 0.07 M5 0.00

# Placement and scan
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export SCAN_CHAIN_BITS = 0 1 2 3

# Clock tree: memories on the register tree, repair after the constraints are read again
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_post.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/grt_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5

# Hold the output ports to the cells' slew limit, which the slice checks at
# the partition's pins
export PORT_MAX_TRANSITION = 320

# Match the registers' mean clock arrival to the bank's (284 ps at the slow
# corner and 174 ps at the fast one behind its pin, routed, as the slice's
# clock report measures them) with buffers at the root of the tree. The
# predictor's delay scales less from the slow corner to the fast one than the
# bank's, so the target leaves it about 9 ps after the bank at the slow corner
# and 5 ps before it at the fast one; a target of 302 ps gave 16.7 ps and
# 0.1 ps.
export CLOCK_LATENCY_TARGET = 294
export CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Spare cells, placed after the clock tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl
