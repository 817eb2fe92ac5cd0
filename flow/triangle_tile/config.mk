# ==============================================================================
# config.mk : tile layout settings
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME          = triangle_tile
export DESIGN_NICKNAME      = triangle_tile
export PLATFORM             = asap7
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE             = $(PROJECT_ROOT)/constraints/triangle_tile.func.sdc
export FLOW_SDC             = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT

# Repair works at the slow and the fast corner.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/triangle_tile/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/triangle_tile/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/triangle_tile/pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY        = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/repair_placed.tcl
# With SLVT free, repair took the tile to 29% SLVT; without it, 20%.
export REPAIR_BARRED        = *_ASAP7_75t_SL
export SCAN_CHAINS          = clk 0 4

export SKIP_REPORT_METRICS  = 1

# Hold repair may take these; every other step keeps to the usual cells.
export HOLD_CELLS           = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------
include $(FLOW_DIR)/triangle_tile/clock.mk
include $(FLOW_DIR)/triangle_tile/route.mk
include $(FLOW_DIR)/triangle_tile/finish.mk
