# ==============================================================================
# floorplan.tcl : tile outline from the synthesized cell area
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set utilisation  0.58
set aspect       1.5
set margin_rows  2

# ------------------------------------------------------------------------------
# Cell area after the scan swap
# ------------------------------------------------------------------------------
# The outline is drawn before the swap, so each DFFHQN counts at the area of
# the SDFH that replaces it.
set db    [ord::get_db]
set block [ord::get_db_block]
set area  0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The short edge is horizontal. The core width is a multiple of eight sites
# (0.432 um), so the die width is 0.024 um past a multiple of the M5 pitch and
# the M5 pins of a mirrored copy stay on the top's tracks.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set width_step  [expr {8 * $site_width}]
set margin      [expr {$margin_rows * $row_height}]

set core_area   [expr {$area / $utilisation}]
set core_width  [expr {$width_step * round(sqrt($core_area / $aspect) / $width_step)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Tile outline: %d cells, %.0f um2 with scan flops, core %.3f x %.3f um (%.2f:1), utilisation %.1f%%" \
          $cells $area $core_width $core_height [expr {$core_height / $core_width}] \
          [expr {100.0 * $area / ($core_width * $core_height)}]]
