# ==============================================================================
# endpoint_slacks.tcl : slack of every endpoint near failing, one corner
# ==============================================================================

proc fail {reason} {
    puts "endpoint slacks failed: $reason"
    exit 1
}

foreach variable {SLACK_DB SLACK_LIBS SLACK_SDC SLACK_WIRES SLACK_PATH SLACK_OUT} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} { fail "$variable is not set" }
}
foreach path [concat $::env(SLACK_DB) $::env(SLACK_LIBS) $::env(SLACK_SDC)] {
    if {![file isfile $path]} { fail "cannot read $path" }
}
if {$::env(SLACK_PATH) ni {min max}} { fail "SLACK_PATH is min (hold) or max (setup)" }

# ------------------------------------------------------------------------------
# Design and wires
# ------------------------------------------------------------------------------
foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
read_db $::env(SLACK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The wires come first, because the port budgets count from the register
# at the mean clock arrival, which the constraints find on them.
switch -- $::env(SLACK_WIRES) {
    placement     { estimate_parasitics -placement }
    global_route  {
        if {[catch {estimate_parasitics -global_routing} message]} { fail "no global routes: $message" }
    }
    extracted     {
        if {![info exists ::env(SLACK_SPEF)] || ![file isfile $::env(SLACK_SPEF)]} { fail "no SPEF given" }
        read_spef $::env(SLACK_SPEF)
    }
    default       { fail "unknown wires $::env(SLACK_WIRES)" }
}

# The layout flow leaves the scan enable free, so shift paths count too.
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------
# Every endpoint within 100 ps of failing, in ps
set out [open $::env(SLACK_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay $::env(SLACK_PATH) -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
    puts $out [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $out
if {!$count} { fail "no endpoint found" }
puts "endpoint slacks: $count endpoints, $::env(SLACK_PATH) paths, $::env(SLACK_WIRES) wires"
