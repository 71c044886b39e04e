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
# their final layouts or else from their placed ones
PARTITION_VIEWS ?= $(PROJECT_DIR)/build
partition_view = $(firstword $(wildcard $(foreach stage,final place,$(PARTITION_VIEWS)/$(1)/$(stage)/$(1)$(2))))
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(call partition_view,sf_bank,.lef) $(call partition_view,sf_pred,.lef)
export ADDITIONAL_LIBS = $(call partition_view,sf_bank,_slow.lib) $(call partition_view,sf_pred,_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS:_slow.lib=_fast.lib)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# Floorplan: 1.4:1 outline around the bank column and the west strip, which
# holds the predictor and a bus band; the first outline is redrawn
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 0.71
export CORE_MARGIN = 0.54
export SLICE_ASPECT_RATIO = 1.4
export SLICE_LOGIC_COLUMN = 15.0
export SLICE_BUS_BAND = 10.0
export SLICE_BANK_CHANNEL = 4.0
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
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M8_PITCH = 21.6
export PDN_M9_PITCH = 21.6

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and scan
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export SCAN_CHAIN_BITS = 36 37 38 39
