# Bank partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = sf_bank
export DESIGN_NICKNAME = sf_bank
export FLOW_SCRIPTS_DIR = $(FLOW_DIR)/scripts

export SDC_FILE = $(PROJECT_DIR)/constraints/sf_bank/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries: slow corner, LVT first, with the three memories
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# Bar the weakest cells as synthesis does, but leave the hold buffers (HB)
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* \
  I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  DFFHQx4* DFFLQ* SDFL* ICG*

# Floorplan: the outline frozen at RTL freeze (Snoop filter slice
# specification, section Outline at RTL freeze), die and core given outright,
# so that it no longer follows the synthesized cell area. It was drawn so:
# the macro row and request strip set the width, 62% of the core from
# synthesized cells and macros the height. Every horizontal wire of the
# logic band crosses under the macro row, so the band's height sets the
# routing capacity: a 12 um request strip and 6 um pin channels make the
# bank about 378 x 77 um, where 32 and 8 made it about 415 x 71 um, and cut
# the global router's overflow at placement from 92,500 to 12,000 tracks
# on the same netlist. The floorplan script fails if the macro row no
# longer fits, and the floorplan check if the outline or utilization moves.
export DIE_AREA = 0 0 381.24 75.87
export CORE_AREA = 0.54 0.54 380.70 75.33
export BANK_WEST_STRIP = 12
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/bank_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS_DIR)/bank_pins.tcl

# Macros: eight facing tag pairs and the middle group along the north edge
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS_DIR)/bank_macros.tcl
export BANK_PIN_CHANNEL = 6.0
# The re-reference array and the sampler face one channel with more pins
# than a tag pair's: at 6 um the router left up to 55 faults at the array's
# pins in some runs
export BANK_MIDDLE_CHANNEL = 9.0
export BANK_TRACK_RESERVE = 2.0
export BANK_MACRO_GAP = 0.1
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps and grid
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export TAP_ROW_MIN_WIDTH = 14
export TAP_CHECK_DISTANCE = 30
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/partition_pdn.tcl
# M5 straps every 2.7 um and M6 every 5.4 um, as in the predictor: the
# restructured bank leaves the router room for them, and they cut the
# estimated drop from 1.33% to 0.96%
export PDN_M5_PITCH = 2.7
export PDN_M6_PITCH = 5.4
export PDN_M6_UNDER_MACROS = 1
# Straps over the macros every 5.4 um, from 1 um in, so that no pair lands on
# a macro's pin edge and the signal wires that cross the re-reference array
# find tracks: at 2.7 um, from 0.3 um, the last pair sat on its pins, and
# the router left 23 to 47 spacing faults and shorts over and beside it
export PDN_MACRO_M5_PITCH = 5.4
export PDN_MACRO_M5_OFFSET = 1.0
# Rail vias on the M4 tracks: a via pad that lies between two M4 tracks
# closes both of them at every M5 strap across the logic band (run r16)
export PDN_RAIL_VIAS_ON_GRID = 1

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Global route reserves: each layer keeps the kit's 25% of its tracks unless
# detailed routing was seen to fill more of them; then it keeps what detailed
# routing left free in the fullest 1% of the bank's gcells
# (scripts/route_fill.py on the bank routed with these reserves, run r16).
# With the flat 25%, 9,266 tracks overflowed in the band's gcells, all with
# free tracks.
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute_reserves.tcl
export ROUTING_LAYER_RESERVES = M2 0.08 M3 0.20 M4 0.00 M5 0.17 M6 0.00

# Placement and scan
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export SCAN_CHAIN_BITS = 0 1 2 3 4 5 6 7

# Clock tree: memories on the register tree, repair after the constraints are read again
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_post.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/grt_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5


# Hold the output ports to the cells' slew limit, which the slice checks at
# the partition's pins
export PORT_MAX_TRANSITION = 320

# Repair slew once more on the routed nets, and route what it changes
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/bank_route_post.tcl

# Repair hold to 10 ps: at 5 one scan shift path came out 1.2 ps short at
# the slow corner once routed and extracted
export HOLD_SLACK_MARGIN = 10
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Spare cells, placed after the clock tree. The bank keeps the 50 groups of
# release 1.1, whose RTL had 1% of its cells in them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl
export SPARE_GROUPS = 50
