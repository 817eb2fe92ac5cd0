# ==============================================================================
# route_figures.tcl : port budgets on the global routes, then figures
# ==============================================================================

source [file join [file dirname [info script]] figures.tcl]

# The register at the mean clock arrival moves with the routed clock wires,
# so the constraints are read again and the stages after this one take them.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_figures grt
