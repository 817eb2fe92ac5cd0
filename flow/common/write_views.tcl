# ==============================================================================
# write_views.tcl : tile abstract and slow timing view
# ==============================================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)
set views   views

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $results/3_place.odb
# The driving cell on the clock port would count into every arc of the view,
# and the top adds its own drivers, so the constraints are read without them.
set in  [open $::env(ROOT)/constraints/$design.func.sdc]
set out [open $views/$design.view.sdc w]
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $in
close $out
read_sdc $views/$design.view.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_slow $views/${design}_slow.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Standard-cell area without taps, for the top's utilisation
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set out [open $views/cell_area.txt w]
puts $out [format "%.1f" $area]
close $out
