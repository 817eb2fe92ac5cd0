# ==============================================================================
# flat_reference.tcl : port budgets of the top, written out
# ==============================================================================

# The port budgets count from the mean clock arrival at the registers. In the
# flat design the 16 tiles' registers would join that mean and move it by
# some 40 ps, so the budgets are set here on the top as its own sign-off
# times it, with each tile as its timing view, and written out with the
# reference register that they chose.

proc fail {reason} {
    puts "flat timing failed: $reason"
    exit 1
}

foreach variable {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LIBS FLAT_TILE_VIEW FLAT_SDC FLAT_REFERENCE_SDC FLAT_TIMER FLAT_LINK} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} { fail "$variable is not set" }
}
foreach path [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LIBS) \
                  $::env(FLAT_TILE_VIEW) $::env(FLAT_SDC) $::env(FLAT_TIMER) $::env(FLAT_LINK)] {
    if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
}

# ------------------------------------------------------------------------------
# Top with tile views
# ------------------------------------------------------------------------------
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_TILE_VIEW)] { read_liberty $lib }
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {source $::env(FLAT_LINK)} message]} { fail "link settings not read: $message" }
if {![link_flat curve_intersector]} { fail "the top does not link with the tile's view" }
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { fail "top SPEF not read: $message" }
if {[catch {source $::env(FLAT_TIMER)} message]} { fail "timer settings not read: $message" }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {read_sdc $::env(FLAT_SDC)} message]
set log [utl::teeStringEnd]
if {$status} { fail "SDC not read: $message" }

# Notes on the tile's timing view are printed but do not count.
foreach warning [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log] { puts "sdc: $warning" }
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*(not found|matches nothing|does nothing).*$} $log]
if {[llength $warnings]} { fail "[llength $warnings] warnings in the SDC" }
write_sdc $::env(FLAT_REFERENCE_SDC)

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} \
                                   [read [open $::env(FLAT_REFERENCE_SDC)]]]]
if {![llength $references]} { fail "the written constraints hold no reference register" }
foreach reference $references { puts "flat reference: $reference" }
