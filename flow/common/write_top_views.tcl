# ==============================================================================
# write_top_views.tcl : top abstract and one corner's timing view
# ==============================================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)
set views   $::env(VIEWS)
set corner  $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $results/6_final.odb
read_spef $::env(VIEW_SPEF)

# The port budgets count from the mean arrival of the built tree. The view's
# constraints have no driving cells, and the parent adds its own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------
# Mean arrival at the registers, as the port budgets count it, and the
# arrival at every macro clock pin, tiles and SRAMs alike.
foreach clock {clk pclk} {
    puts [format "insertion %s %s registers mean %.1f" $corner $clock [mean_clock_arrival $clock]]
}
report_clock_latency

foreach master {triangle_tile fakeram7_64x256} {
    foreach cell [get_cells -filter "ref_name == $master"] {
        set pin [get_pins [get_full_name $cell]/clk]
        puts [format "insertion %s clk %s %s %.1f" $corner $master [get_full_name $pin] \
                  [get_property $pin arrival_max_rise]]
    }
}

# ------------------------------------------------------------------------------
# Abstract, with the slow view
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
