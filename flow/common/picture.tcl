# ==============================================================================
# picture.tcl : small layout picture of a placed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the grid and the cells' own shapes
set options {}
foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach net {Power Ground} {
    lappend options -display_option [list "Nets/$net" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
