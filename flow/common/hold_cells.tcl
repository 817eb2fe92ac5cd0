# ==============================================================================
# hold_cells.tcl : hold repair with the kit's hold buffers
# ==============================================================================

# Setup repair buffers with the usual cells. Hold repair alone may also take
# the kit's hold buffers (HOLD_CELLS), whose delay per area at FF is up to
# twice that of BUFx2, so that one cell stands where two or three did.
# Freed for every step, they became port buffers and repeaters, too weak
# for either. The flow's repair step is wrapped once per session.
if {[info commands ::flow_repair_timing] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing
    proc ::repair_timing_helper {args} {
        set hold_cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) { string cat */ $cell }]]
        ::flow_repair_timing -setup {*}$args
        unset_dont_use $hold_cells
        ::flow_repair_timing -hold {*}$args
        set_dont_use $hold_cells
    }
}
