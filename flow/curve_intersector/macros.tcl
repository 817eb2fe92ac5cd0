# ==============================================================================
# macros.tcl : tile rows and the SRAM spine, placed by query
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x      [ord::dbu_to_microns [$core xMin]]
set core_y      [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

proc size {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "triangle_tile"} {
        lappend tiles $inst
        lassign [size $master] tile_width tile_height
    } elseif {[string match fakeram7_* [$master getName]]} {
        lappend srams $inst
        lassign [size $master] sram_width sram_height
    }
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Tile i sits in column i/2, in the north row for even i and the south row
# for odd i. The outline leaves the channel between columns and the spine
# between rows.
# The column pitch is a multiple of 0.144 um (three M5 tracks),
# so that the pins of every copy stay on the top's tracks.
set columns [expr {[llength $tiles] / 2}]
set channel [expr {($core_width - $columns * $tile_width) / ($columns - 1)}]
set pitch   [expr {0.144 * round(($tile_width + $channel) / 0.144)}]
set channel [expr {$pitch - $tile_width}]
set spine   [expr {$core_height - 2 * $tile_height}]

# Every copy turns its pin edge to the spine and its pin end to the bank's
# logic strip, which lies between the bank's even and odd column.
set orientation {north,even R0 north,odd MY south,even MX south,odd R180}

foreach tile $tiles {
    regexp {u_tile_(\d+)} [$tile getName] -> index
    set column [expr {$index / 2}]
    set row    [expr {$index % 2 ? "south" : "north"}]
    set parity [expr {$column % 2 ? "odd" : "even"}]
    set x [expr {$core_x + $column * $pitch}]
    set y [expr {$row eq "south" ? $core_y : $core_y + $tile_height + $spine}]
    place_macro -macro_name [$tile getName] -location [list $x $y] \
        -orientation [dict get $orientation $row,$parity] -exact
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# The placer filled the 10 um channel at the centre of the north row with the
# fill port's input buffers, the fill registers and their hold buffers, some
# 3,900 cells, and global routing could not get the fill bus through it. Soft
# blockages keep global placement out of every channel, so the top's logic
# stays in the spine, and repair may still put its repeaters there.
set blockages 0
for {set column 0} {$column < $columns - 1} {incr column} {
    set x_low  [expr {$core_x + $column * $pitch + $tile_width}]
    set x_high [expr {$x_low + $channel}]
    foreach {y_low y_high} [list $core_y [expr {$core_y + $tile_height}] \
                                 [expr {$core_y + $tile_height + $spine}] [expr {$core_y + $core_height}]] {
        set blockage [odb::dbBlockage_create $block \
                          [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
                          [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]]
        $blockage setSoft
        incr blockages
    }
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Bank b holds u_ram_low under column 2b (MY, pins east) and u_ram_high under
# column 2b+1 (R0, pins west), so both pin edges face the bank's logic strip
# centred on the channel between the two columns. The SRAMs stand upright,
# since R90 would put their M4 pins on a horizontal edge at 48 nm pitch, where
# vias on adjacent pins break the V4 spacing.
#
# The strip is as wide as the tiles' vertex pins reach. Each tile's vertex
# group (148 pins at 0.096 um) ends 15.2 um from the tile's corner at the
# channel, so a strip of 42 um puts every vertex pin above it, and the vertex
# wires rise from the SRAM pin edge to the tiles inside the strip. At 20 um
# two thirds of each group stood over its SRAM, and the wires turned in the
# 4 um between the SRAM and the tile row, where global route overflowed.
set strip  42.0
set sram_y [expr {0.048 * round(($core_y + $tile_height + ($spine - $sram_height) / 2) / 0.048)}]

foreach sram $srams {
    regexp {g_bank\D*(\d+).*u_ram_(low|high)} [$sram getName] -> bank half
    set centre [expr {$core_x + (2 * $bank + 1) * $pitch - $channel / 2}]
    if {$half eq "low"} {
        set x [expr {$centre - $strip / 2 - $sram_width}]
        set turn MY
    } else {
        set x [expr {$centre + $strip / 2}]
        set turn R0
    }
    place_macro -macro_name [$sram getName] -location [list [format %.3f $x] $sram_y] -orientation $turn -exact
}

foreach inst [concat $tiles $srams] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-40s %-5s at %9.3f %9.3f" [$inst getName] [$inst getOrient] \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts [format "Macro pitch %.3f um, channel %.3f um, spine %.3f um, strip %.1f um, %d channel blockages" \
          $pitch $channel $spine $strip $blockages]
