# ==============================================================================
# floorplan.tcl : top outline from tile, SRAM and cell areas
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set utilisation    0.52
set channel_limit  10.0
set channel_least  4.0
set sram_halo      0.6
set margin_x       0.864
set margin_y       1.080

# ------------------------------------------------------------------------------
# Content
# ------------------------------------------------------------------------------
# Utilisation counts the standard cells of every level (the tiles' from their
# own layout, scan flops included) and the SRAMs, over the top's core. Each
# DFFHQN of the top counts at the area of its SDFH twin. The tiles count at
# the cell area that fixed the outline, so that later savings in the tile's
# layout leave the outline as it is.
set db    [ord::get_db]
set block [ord::get_db_block]
proc size {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set cell_area 0.0
set tiles 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getName] {
        triangle_tile {
            incr tiles
            lassign [size $master] tile_width tile_height
        }
        fakeram7_* {
            incr srams
            lassign [size $master] sram_width sram_height
        }
        default {
            if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
                set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            }
            lassign [size $master] width height
            set cell_area [expr {$cell_area + $width * $height}]
        }
    }
}
set tile_cells [expr {$tiles * $::env(OUTLINE_TILE_AREA)}]
set sram_area  [expr {$srams * $sram_width * $sram_height}]
set content    [expr {$cell_area + $tile_cells + $sram_area}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Two rows of eight tiles about the spine. The spine starts at the least
# height that holds an upright SRAM and its halo, and the channel width
# between tile columns then meets the utilisation, within 4 to 10 um. Where
# the channel reaches 10 um, the spine grows instead. Tile columns start on a
# multiple of 0.144 um (three M5 tracks), so the tile pins stay on
# the top's tracks; the margin in x (0.864 um) is such a multiple too.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set columns    [expr {$tiles / 2}]

set spine       [expr {$row_height * ceil(($sram_height + 2 * $sram_halo) / $row_height)}]
set core_height [expr {2 * $tile_height + $spine}]
set core_width  [expr {$content / $utilisation / $core_height}]
set channel     [expr {($core_width - $columns * $tile_width) / ($columns - 1)}]
set channel     [expr {min($channel_limit, max($channel_least, $channel))}]
set pitch       [expr {0.144 * floor(($tile_width + $channel) / 0.144)}]
set channel     [expr {$pitch - $tile_width}]
set core_width  [expr {$columns * $tile_width + ($columns - 1) * $channel}]
set core_width  [expr {$site_width * ceil($core_width / $site_width)}]

set spine       [expr {max($spine, $row_height * round(($content / $utilisation / $core_width - 2 * $tile_height) / $row_height))}]
set core_height [expr {2 * $tile_height + $spine}]

set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "Top content: %.0f um2 own cells, %d tiles of %.0f um2 cells, %d SRAMs of %.0f um2" \
          $cell_area $tiles $::env(OUTLINE_TILE_AREA) $srams [expr {$sram_width * $sram_height}]]
puts [format "Top outline: core %.3f x %.3f um (%.2f:1), spine %.2f um, channels %.3f um, utilisation %.1f%%" \
          $core_width $core_height [expr {$core_width / $core_height}] $spine $channel \
          [expr {100.0 * $content / ($core_width * $core_height)}]]
