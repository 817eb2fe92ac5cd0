# ==============================================================================
# route.mk : tile global and detailed routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The tile is tall and has two layers each way, so the vertical ones carry
# over twice the horizontal demand and M2 and M4 stay half empty. At 0.2 on
# M3 and M5, 1,000 gcell edges overflowed, all with free tracks, and the
# router's check found the worst spot at 116% of what it fills with ease.
# M2 keeps back the most for the cells' pin access.
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_ADJUSTMENTS    = M2 0.45  M3 0.10  M4 0.20  M5 0.10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/route_figures.tcl

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
