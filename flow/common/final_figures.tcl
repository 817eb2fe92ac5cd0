# ==============================================================================
# final_figures.tcl : final figures on the extracted wires
# ==============================================================================

source [file join [file dirname [info script]] figures.tcl]

# The final report reads its SPEF once for all corners, which left hold at
# the fast corner a few ps off; each corner reads it again here.
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets follow the mean arrival on the extracted clock wires, as
# at sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
report_figures final
