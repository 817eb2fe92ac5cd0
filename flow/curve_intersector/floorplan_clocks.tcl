# ==============================================================================
# floorplan_clocks.tcl : scan swap, then tile clock pins early until the tree
# ==============================================================================

source [file join [file dirname [info script]] ../common/scan_swap.tcl]

# The tile's timing view counts its own clock tree (about 200 ps) into every
# arc, and the top's tree will clock the tile pins that much earlier than its
# registers. Until that tree stands, the ideal clock reaches the tile pins
# early by the view's insertion delay, so that placement repairs neither
# the tile outputs nor the tile inputs for a skew that will not be there.
# The tree stage takes this latency off again.
set view [open $::env(TILE_VIEWS)/triangle_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "no clock tree delay in the tile's slow view"
}
set_clock_latency [expr {-$insertion}] [get_pins u_tile_*/clk]
puts [format "Tile clock pins: %.1f ps ahead of the ideal clock until the tree" $insertion]
