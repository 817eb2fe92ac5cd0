# ==============================================================================
# repair_placed.tcl : setup repair of the legal placement
# ==============================================================================

# Placement repairs only slew and load. This pass sizes and buffers the late
# paths at the placed parasitics, so that the placed timing reads what the
# logic, not the first buffering, allows. Hold waits for the clock tree.
# REPAIR_BARRED names cells that this pass may not add, such as SLVT where
# its share would pass the 25% that the power budget allows.
set barred $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_BARRED)]} { lappend barred {*}$::env(REPAIR_BARRED) }
set_dont_use $barred
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement
