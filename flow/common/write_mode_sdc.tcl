# ==============================================================================
# write_mode_sdc.tcl : one mode's constraints with port budgets resolved
# ==============================================================================

foreach lef $::env(SDC_LEFS) { read_lef $lef }
foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# The budgets count from the mean arrival of the built tree on the extracted
# wires, with the layout flow's scan switch off, as sign-off reads them.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

foreach clock [all_clocks] {
    puts [format "mean arrival %s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
write_sdc -no_timestamp $::env(SDC_OUT)
