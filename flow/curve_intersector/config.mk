# ==============================================================================
# config.mk : top layout settings
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME          = curve_intersector
export DESIGN_NICKNAME      = curve_intersector
export PLATFORM             = asap7
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE             = $(PROJECT_ROOT)/constraints/curve_intersector.func.sdc
export FLOW_SDC             = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries and macros
# ------------------------------------------------------------------------------
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT

# The tile's abstract, timing views, stream and cell area come from its
# routed layout. The SRAM has one (typical) view, used at both corners.
SRAM_VIEW                   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS      = $(TILE_VIEWS)/triangle_tile.lef \
                              $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS      = $(TILE_VIEWS)/triangle_tile_slow.lib $(SRAM_VIEW)
export ADDITIONAL_GDS       = $(TILE_VIEWS)/triangle_tile.gds
export TILE_CELL_AREA       = $(shell cat $(TILE_VIEWS)/cell_area.txt)

# The outline was fixed at release 1.0 from that release's routed tile, whose
# standard cells took 4,415.3 um2.
export OUTLINE_TILE_AREA    = 4415.3

# Repair works at the slow and the fast corner.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/triangle_tile_slow.lib $(SRAM_VIEW)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/triangle_tile_fast.lib $(SRAM_VIEW)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/curve_intersector/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/curve_intersector/floorplan_clocks.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/curve_intersector/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/curve_intersector/macros.tcl
export PDN_TCL              = $(FLOW_DIR)/curve_intersector/pdn.tcl

# Rows stop 1 um short of every macro, and cells keep 1 um off them. The
# stock 10 um halo would close the 9.9 um channels and most of the spine.
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MACRO_PLACE_HALO     = 1.0 1.0

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY        = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/curve_intersector/place_ports.tcl
export SCAN_CHAINS          = clk 64 7 pclk 71 1
export SCAN_MAX_LENGTH      = 2000
export SCAN_ASYNC_PORTS     = rst_n presetn

export SKIP_REPORT_METRICS  = 1

# Hold repair may take these; every other step keeps to the usual cells.
export HOLD_CELLS           = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------
include $(FLOW_DIR)/curve_intersector/clock.mk
include $(FLOW_DIR)/curve_intersector/route.mk
include $(FLOW_DIR)/curve_intersector/finish.mk
