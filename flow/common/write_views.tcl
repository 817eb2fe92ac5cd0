# ==============================================================================
# write_views.tcl : tile abstract and one corner's timing view
# ==============================================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)
set views   $::env(VIEWS)
set corner  $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The port budgets count from the mean arrival of the built tree. The view's
# constraints have no driving cells, and the top adds its own drivers.
set ::clock_tree_built 1
read_sdc $views/$design.view.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_clock_latency

# ------------------------------------------------------------------------------
# Abstract and cell area, with the slow view
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Standard-cell area without taps and fill, for the top's utilisation
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set out [open $views/cell_area.txt w]
    puts $out [format "%.1f" $area]
    close $out
}
