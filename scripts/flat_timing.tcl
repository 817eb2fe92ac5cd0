# ==============================================================================
# flat_timing.tcl : flat timing of the top with every tile
# ==============================================================================

set top  curve_intersector
set tile triangle_tile

proc fail {reason} {
    puts "flat timing failed: $reason"
    exit 1
}

# Runs a report and returns its text instead of printing it.
proc captured {command} {
    if {[catch {with_output_to_variable text { uplevel #0 $command }} message]} {
        fail "[lindex $command 0] did not run: $message"
    }
    return $text
}

# Loads of the whole net that a pin or port stands on, across the hierarchy
proc load_count {object} {
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { return 0 }
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        if {[sta::Pin_is_load [$pins next]]} { incr count }
    }
    $pins finish
    return $count
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach variable {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_LIBS FLAT_SDC
                  FLAT_CORNER FLAT_MODE FLAT_TIMER FLAT_LINK} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} { fail "$variable is not set" }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
foreach path [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) \
                  $::env(FLAT_TILE_SPEF) $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TIMER) $::env(FLAT_LINK)] {
    if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
}

# Instances whose tile SPEF is left out on purpose, for the fault run only
set omitted [expr {[info exists ::env(FLAT_OMIT_SPEF)] ? $::env(FLAT_OMIT_SPEF) : ""}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {[catch {source $::env(FLAT_LINK)} message]} { fail "link settings not read: $message" }
if {![link_flat $top]} { fail "$top does not link: a cell is in no Liberty file or netlist" }

set instances [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == $tile"] { get_full_name $cell }]]
if {![llength $instances]} { fail "$top holds no instance of $tile" }
puts "flat $top: [llength $instances] instances of $tile, [llength [get_cells -hierarchical *]] cells"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The top's file describes its own nets up to the tile pins. Each tile's
# nets come from the tile's file, read once for every instance.
utl::teeStringBegin
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { fail "top SPEF not read: $message" }
foreach instance $instances {
    if {$instance in $omitted} {
        puts "flat: parasitics of $instance left out"
        continue
    }
    if {[catch {read_spef -path $instance $::env(FLAT_TILE_SPEF)} message]} {
        fail "tile SPEF not read for $instance: $message"
    }
}
set spef_warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} [utl::teeStringEnd]]

# Outputs and input ports that drive nothing (spare SRAM bits, unused
# carries, unread APB inputs) have no wire to extract and stay out of the
# count.
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found (\d+) unannotated drivers} $text -> listed]} {
    fail "no count of unannotated drivers in the annotation report"
}
set unannotated 0
set unloaded 0
set drivers 0
foreach line [split $text \n] {
    if {[regexp {^Found \d+ } $line]} {
        puts $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    incr drivers
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { fail "the annotation report names $name, which is no pin or port" }
    if {![load_count $pin]} {
        incr unloaded
    } elseif {[incr unannotated] <= 20} {
        puts "no parasitics: $name"
    }
}
if {$drivers < $listed} { fail "the annotation report lists $drivers of its $listed drivers" }
puts "flat: $unloaded drivers without parasitics drive no load"

# ------------------------------------------------------------------------------
# Timer model
# ------------------------------------------------------------------------------
# The layout tool is set to time the design as sign-off does.
if {[catch {source $::env(FLAT_TIMER)} message]} { fail "timer settings not read: $message" }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets take the mean arrival on the extracted clock wires, so
# the SDC is read after the parasitics and with the tree marked as built.
# Sign-off reads the SDC without the layout flow's scan switch.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {read_sdc $::env(FLAT_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$status} { fail "SDC not read: $message" }
set sdc_warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $sdc_log]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------
# Input ports that reach nothing are listed as unconstrained endpoints, but
# carry no path, so they are counted apart.
set text [captured {check_setup -verbose}]
puts -nonewline $text
set unconstrained 0
set unused_inputs 0
set setup_warnings {}
set group ""
foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> group]} {
        if {![string match "*unconstrained endpoint*" $group]} { lappend setup_warnings $group }
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unconstrained endpoint*" $group]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" && ![load_count $port]} {
        incr unused_inputs
    } else {
        incr unconstrained
    }
}
if {[regexp {There are (\d+) unconstrained endpoints} $text -> listed] && $listed != $unconstrained + $unused_inputs} {
    fail "check_setup lists [expr {$unconstrained + $unused_inputs}] of its $listed unconstrained endpoints"
}
puts "flat: $unused_inputs unconstrained input ports reach nothing"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
proc slack_ps {side} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($slack) > 1e9} { fail "no $side paths were timed" }
    return $slack
}
set setup_wns [slack_ps max]
set hold_wns  [slack_ps min]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

if {[info commands mean_clock_arrival] ne ""} {
    foreach clock {clk pclk} {
        puts [format "flat: mean arrival of %s %.1f ps" $clock [mean_clock_arrival $clock]]
    }
}
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts [format "flat %s %s setup_wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unannotated_nets %d unconstrained_endpoints %d" \
          $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $unconstrained]

foreach warning $spef_warnings { puts "spef: $warning" }
foreach warning $sdc_warnings { puts "sdc: $warning" }
foreach warning $setup_warnings { puts "check_setup: $warning" }

set faults {}
if {$setup_wns < 0}              { lappend faults [format "setup slack %.1f ps" $setup_wns] }
if {$hold_wns < 0}               { lappend faults [format "hold slack %.1f ps" $hold_wns] }
if {$unannotated}                { lappend faults "$unannotated nets without parasitics" }
if {$unconstrained}              { lappend faults "$unconstrained unconstrained endpoints" }
if {[llength $spef_warnings]}    { lappend faults "[llength $spef_warnings] warnings in the SPEF" }
if {[llength $sdc_warnings]}     { lappend faults "[llength $sdc_warnings] warnings in the SDC" }
if {[llength $setup_warnings]}   { lappend faults "[llength $setup_warnings] other check_setup warnings" }
if {[llength $faults]} { fail [join $faults ", "] }
puts "flat timing passed"
