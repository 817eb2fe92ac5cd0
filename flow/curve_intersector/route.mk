# ==============================================================================
# route.mk : top global and detailed routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Signals use M2 to M7 and the clock trunks M4 to M7. Over an SRAM only M6
# runs east and west, which the spine's track budget counts in full. The
# top's cells fill about a third of the spine's rows, half the tile's
# density, so M2 keeps back less for pin access than in the tile. At 0.45
# it overflowed by one or two tracks along the SRAM pin edges, where every
# M4 track ends on a pin and the escapes share M2.
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_ADJUSTMENTS    = M2 0.35  M3 0.20  M4 0.20  M5 0.20  M6 0.10  M7 0.10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_layers.tcl

# The routed repair keeps 5 ps, and the global-route estimate reads hold
# within 2.4 to 5.5 ps of the extracted wires at the 90th percentile
# (Specification, Hold Repair).
export GLOBAL_ROUTE_HOLD_MARGIN = 9

# Setup repair after global route keeps no margin of its own: the global
# routes' estimate reads setup a median 1.0 ps under the extracted wires
# (Specification, Setup Repair), and the routed repair keeps 2 ps.
# The tree's 20 ps covers the placement estimate and is not kept here.
export GLOBAL_ROUTE_SETUP_MARGIN = 0
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_figures.tcl

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# After detailed route the constraints are read again on the extracted
# wires, and hold is repaired with 5 ps in hand and setup with 2 ps.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
export ROUTE_HOLD_MARGIN    = 5
export ROUTE_SETUP_MARGIN   = 2
