# ==============================================================================
# congestion.tcl : routing congestion over the placed top
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The heat map is the viewer's estimate from the placement (RUDY), since a
# global route of its own took over a quarter of an hour here. The gcells
# that the layout's global route left over capacity are drawn as markers.
odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] overflow $::env(PICTURE_MARKERS)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach net {Power Ground Signal Clock} {
    lappend options -display_option [list "Nets/$net" false]
}
lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
