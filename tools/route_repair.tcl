# ==============================================================================
# route_repair.tcl : timing repair of the routed top on extracted wires
# ==============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which moves once the clock wires are routed and extracted. On the routed
# top the job registers then stood 53 ps after it at FF and missed hold by
# up to 6.7 ps (top_layout_16). The constraints are read again on the
# extracted wires, and laypnr's routed repair inserts and routes the hold
# cells before fill.

source [file join [file dirname [info script]] .. flow common figures.tcl]

set rules $::env(RCX_RULES)
define_process_corner -ext_model_index 0 X

# Extracted wires for every corner
proc read_extracted {rules name} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

read_extracted $rules 5_2_route_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_figures routed

repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $rules]

read_extracted $rules 5_2_route_after
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_figures repaired
