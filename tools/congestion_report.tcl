# ==============================================================================
# congestion_report.tcl : routability of the global route, and its DEF
# ==============================================================================

# Run by the stock flow's run target, so that the stage's settings hold. The
# saved database keeps no global routes, so the check routes a copy with the
# stage's layers and adjustments; the DEF serves the picture.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
puts "routable: [check_routability]"
write_def $::env(RESULTS_DIR)/5_1_grt.def
