# ==============================================================================
# check_handoff_read.tcl : hand-off netlist, SPEF and SDC read cleanly
# ==============================================================================

proc fail {reason} {
    puts "handoff read failed: $reason"
    exit 1
}

foreach variable {READ_DESIGN READ_LIBS READ_NETLIST READ_SPEF READ_SDC} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} { fail "$variable is not set" }
}
foreach path [concat $::env(READ_LIBS) $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC)] {
    if {![file isfile $path] || [file size $path] == 0} { fail "cannot read $path" }
}

# The kit's cell libraries give some output pins a timing group of their own,
# which is reported once a group and changes no arc.
suppress_msg 1212

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(READ_LIBS) { read_liberty $lib }
puts "handoff read: netlist $::env(READ_NETLIST)"
read_verilog $::env(READ_NETLIST)
if {![link_design $::env(READ_DESIGN)]} { fail "$::env(READ_DESIGN) does not link" }

puts "handoff read: parasitics $::env(READ_SPEF)"
if {[catch {read_spef $::env(READ_SPEF)} message]} { fail "SPEF not read: $message" }

puts "handoff read: constraints $::env(READ_SDC)"
if {[catch {read_sdc $::env(READ_SDC)} message]} { fail "SDC not read: $message" }

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
# Slack is printed for comparison with sign-off, and not judged here.
report_parasitic_annotation
puts [format "handoff read: worst setup slack %.1f ps, worst hold slack %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "handoff read: done"
