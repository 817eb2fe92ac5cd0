# ==============================================================================
# tile_pin_arrivals.tcl : earliest input arrivals at the tiles, fast corner
# ==============================================================================

proc fail {reason} {
    puts "tile pin arrivals failed: $reason"
    exit 1
}

foreach variable {ARRIVAL_DB ARRIVAL_LIBS ARRIVAL_SDC ARRIVAL_SPEF ARRIVAL_LEVEL} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} { fail "$variable is not set" }
}
foreach path [concat $::env(ARRIVAL_DB) $::env(ARRIVAL_LIBS) $::env(ARRIVAL_SDC) $::env(ARRIVAL_SPEF)] {
    if {![file isfile $path]} { fail "cannot read $path" }
}

foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Early and late arrival of a rise at a pin, in ps
proc arrivals {pin edge} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head [expr {$edge eq "clock" ? "(clk ^) r " : ""}]
    set found {}
    foreach line [split $text "\n"] {
        if {$edge eq "clock"} {
            if {[string first $head $line] >= 0 && [scan [string range $line [expr {[string first $head $line] + [string length $head]}] end] %f:%f early late] == 2} {
                return [list $early $late]
            }
        } elseif {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
            return [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
        }
    }
    fail "no arrival at [get_full_name $pin]"
}

# ------------------------------------------------------------------------------
# Tile alone: mean clock arrival at its registers
# ------------------------------------------------------------------------------
if {$::env(ARRIVAL_LEVEL) eq "tile"} {
    source /opt/signoff/sdc.tcl
    puts [format "tile mean register clock arrival %.1f ps" [mean_clock_arrival clk]]
    exit 0
}

# ------------------------------------------------------------------------------
# Top: clock pin and earliest data of each pin group, tile by tile
# ------------------------------------------------------------------------------
set groups {
    vertex   {tri_valid tri_p0* tri_p1* tri_p2* ray_kz* ray_swap}
    constant {ray_org_* ray_shear_* ray_scale* ray_tmin* ray_tmax*}
}
set tiles [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == triangle_tile"] { get_full_name $cell }]]
if {![llength $tiles]} { fail "no tile instance" }
foreach tile $tiles {
    lassign [arrivals [get_pins $tile/clk] clock] clock_early clock_late
    set line [format "tile %-10s clock %7.1f %7.1f" $tile $clock_early $clock_late]
    foreach {group patterns} $groups {
        set earliest 1e9
        foreach pattern $patterns {
            foreach pin [get_pins $tile/$pattern] {
                set earliest [expr {min($earliest, [lindex [arrivals $pin data] 0])}]
            }
        }
        append line [format "  %s %7.1f" $group $earliest]
    }
    puts $line
}
