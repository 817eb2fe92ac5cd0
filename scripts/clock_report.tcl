# ==============================================================================
# clock_report.tcl : clock insertion delay, skew and port register spread
# ==============================================================================

foreach variable {CLOCK_DB CLOCK_SDC CLOCK_LIBS PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "clock report: $variable is not set" }
}
foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_LIBS)] {
    if {![file readable $path]} { error "clock report: cannot read $path" }
}

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# A placed design without a tree has one net feeding every sink of a
# domain; the tree builder's clusters stay well below this fanout.
set leaf_fanout_limit 100
set port_spread_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT_PS)] ? $::env(CLOCK_PORT_LIMIT_PS) : ""}]
set port_patterns     [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : ""}]
set faults {}

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
            error "clock report: no clock arrival at [get_full_name $pin]"
        }
        lappend values $arrival
    }
    return $values
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts "Clock report of [current_design] from $::env(CLOCK_DB), parasitics $parasitics"
puts [format "%-8s %7s %10s %10s %10s %10s %9s" Clock Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)" Fanout]

# ------------------------------------------------------------------------------
# Insertion delay and skew per clock
# ------------------------------------------------------------------------------
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set sinks  {}
    set macros {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            dict lappend macros [get_property $cell ref_name] $pin
        } else {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        lappend faults "clock $name reaches no register"
        continue
    }
    set fanout {}
    foreach sink $sinks {
        dict incr fanout [get_full_name [get_nets -of_objects $sink]]
    }
    set widest [lindex [lsort -integer -decreasing [dict values $fanout]] 0]
    set values [arrivals $sinks]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-8s %7d %10.1f %10.1f %10.1f %10.1f %9d" $name [llength $sinks] $low [mean $values] $high \
              [expr {$high - $low}] $widest]

    # SRAMs and tiles are listed apart, with their lead on the registers.
    dict for {master pins} $macros {
        set times [arrivals $pins]
        puts [format "%-8s %7d %10.1f %10.1f %10.1f %10s %9s  %s clock pins, %.1f ps ahead of the registers" \
                  "" [llength $pins] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
                  "" "" $master [expr {[mean $values] - [mean $times]}]]
    }
    if {$widest > $leaf_fanout_limit} {
        lappend faults "clock $name has no tree: one net drives $widest of its [llength $sinks] sinks"
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Registers that take a port's data, or drive a port, without a register
# between. Their spread about the mean arrival bounds the skew that the
# port budgets leave to the neighbour.
if {$port_patterns ne ""} {
    set ports   [get_ports $port_patterns]
    set inputs  [lsearch -all -inline -not [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : ""} }] ""]
    set outputs [lsearch -all -inline -not [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : ""} }] ""]
    set cells {}
    if {[llength $inputs]}  { set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells]] }
    if {[llength $outputs]} { set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells]] }
    set clock_pins {}
    foreach name [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
        if {$name eq ""} continue
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins]} {
        lappend faults "no port registers found for $port_patterns"
    } else {
        set values [arrivals $clock_pins]
        set centre [mean $values]
        set early  [expr {[tcl::mathfunc::min {*}$values] - $centre}]
        set late   [expr {[tcl::mathfunc::max {*}$values] - $centre}]
        set spread [expr {max(-$early, $late)}]
        puts [format "Port registers: %d at %s, mean arrival %.1f ps, spread %+.1f / %+.1f ps" \
                  [llength $clock_pins] $port_patterns $centre $early $late]
        if {$port_spread_limit ne ""} {
            puts [format "Port register spread %.1f ps against %s ps" $spread $port_spread_limit]
            if {$spread > $port_spread_limit} {
                set worst ""
                foreach pin $clock_pins value $values {
                    if {abs($value - $centre) == $spread} { set worst [get_full_name $pin] }
                }
                lappend faults [format "port register %s arrives %.1f ps from the mean, over %s ps" \
                                    $worst $spread $port_spread_limit]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach fault $faults { puts "violation: $fault" }
if {[llength $faults]} {
    puts "clock report FAILED: [llength $faults] violations"
    exit 1
}
puts "clock report passed"
