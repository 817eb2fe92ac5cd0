# ==============================================================================
# route_layers.tcl : routing layers and capacity before global route
# ==============================================================================

# ROUTE_ADJUSTMENTS pairs each layer with the share of its capacity that the
# global router keeps back for the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# The last steps of setup repair move clock tree cells. After global route
# that undid the hold of over a thousand scan paths, which then took 2,000
# hold buffers, so they are left out at this stage.
set ::env(SKIP_LAST_GASP) 1

source [file join [file dirname [info script]] hold_cells.tcl]

# A level may give the repair after global route a hold margin of its own,
# in place of the one that the repair on the tree keeps.
if {[info exists ::env(GLOBAL_ROUTE_HOLD_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_MARGIN)
}

# Likewise a setup margin of its own, from the gap between the global routes'
# estimate and the extracted wires.
if {[info exists ::env(GLOBAL_ROUTE_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(GLOBAL_ROUTE_SETUP_MARGIN)
}
