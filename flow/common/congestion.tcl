# ==============================================================================
# congestion.tcl : crowded places of the global route over the layout
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros without their shapes, and a marker on each crowded gcell
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach net {Power Ground Signal Clock} {
    lappend options -display_option [list "Nets/$net" false]
}
gui::load_drc $::env(PICTURE_MARKERS)
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
