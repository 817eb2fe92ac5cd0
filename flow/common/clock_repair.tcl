# ==============================================================================
# clock_repair.tcl : port budgets on the built tree, then repair
# ==============================================================================

source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

# ------------------------------------------------------------------------------
# Constraints on the tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree stands, so they are read again.
# The stock flow has dropped SDC_FILE by now, hence a variable of our own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_figures tree

# ------------------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------------------
set barred $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_BARRED)]} { lappend barred {*}$::env(REPAIR_BARRED) }
set_dont_use $barred

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_figures cts
