# ==============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# ==============================================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)
set faults  {}

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $results/3_place.odb

# A constraint that matches nothing shows as an STA warning in this log,
# which the make rule fails on.
read_sdc $::env(ROOT)/constraints/$design.func.sdc

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $setup
if {[regexp {unconstrained endpoint|no clock|combinational loop} $setup]} {
    lappend faults "check_setup: [lindex [split [string trim $setup] \n] 0]"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
with_output_to_variable placement { check_placement -verbose }
if {[string trim $placement] ne ""} {
    puts $placement
    lappend faults "check_placement reports illegal cells"
}

# Allowed orientations: SRAMs upright, tiles in the four that keep their
# pin edge horizontal.
set allowed {fakeram7_64x256 {R0 MY} triangle_tile {R0 MY MX R180}}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} { lappend faults "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $allowed $master] && [$inst getOrient] ni [dict get $allowed $master]} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "Macros checked: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {[incr open] <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open} { lappend faults "$open supply pins are unconnected" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "$net: $message" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach fault $faults { puts "fault: $fault" }
if {[llength $faults]} { error "check failed: [llength $faults] faults" }
puts "check passed"
