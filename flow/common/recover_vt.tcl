# ==============================================================================
# recover_vt.tcl : data cells to higher Vt where timing allows
# ==============================================================================

set design     $::env(DESIGN)
set out_dir    $::env(RECOVER_DIR)
set setup_band $::env(RECOVER_SETUP_GUARD_PS)
set hold_band  $::env(RECOVER_HOLD_GUARD_PS)
set batch      $::env(RECOVER_BATCH)
set tolerance  0.05

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------
set slow_libs $::env(RECOVER_SLOW_LIBS)
set fast_libs $::env(RECOVER_FAST_LIBS)
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] { read_liberty $lib }
read_db $::env(RECOVER_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Modes and corners on the extracted wires
# ------------------------------------------------------------------------------
# A swap changes no wire, so the closed layout's extracted wires serve. A new
# extraction here would drop the router's patches from the database written
# at the end.
read_spef -name extracted $::env(RECOVER_SPEF)

# Each mode's file holds scan_en and test_mode by case analysis, as sign-off
# does. The flow's FLOW_SCAN_FREE would leave them free, so it is dropped.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs -spef extracted
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs -spef extracted
    read_sdc -mode $mode [file join $::env(RECOVER_SDC_DIR) $design.$mode.sdc]
    set_propagated_clock [all_clocks]
}

proc report_slacks {label} {
    foreach scene [sta::scenes] {
        puts [format "recovery: %-6s %-8s setup %8.1f  hold %6.1f" $label [$scene name] \
                  [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                  [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

# Pins over a slew, capacitance or fanout limit in any scene
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[string match "*(VIOLATED)*" $line]} { lappend pins [lindex $line 0] }
    }
    lsort -unique $pins
}

report_slacks before
set misses_before [electrical_misses]
puts [format "recovery: %d pins over an electrical limit before" [llength $misses_before]]

# ------------------------------------------------------------------------------
# Leakage at SS
# ------------------------------------------------------------------------------
set leakage [dict create]
set table [open $::env(RECOVER_LEAKAGE)]
while {[gets $table line] >= 0} { dict set leakage [lindex $line 0] [lindex $line 1] }
close $table

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { return $flavour }
    return ""
}

proc leakage_uw {} {
    set total [dict create L 0.0 R 0.0 SL 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set vt [flavour $master]
        if {$vt eq "" || [[$inst getMaster] isFiller] || [string match TAPCELL* $master]} continue
        dict set total $vt [expr {[dict get $total $vt] + [dict get $::leakage $master] / 1000.0}]
    }
    return $total
}

# ------------------------------------------------------------------------------
# Cells that keep their Vt
# ------------------------------------------------------------------------------
# Clock buffers, inverters and gates drive the clock network. Registers load
# it, and their clock pins are a few percent lighter at a higher Vt, which
# would move the tree's arrivals. Both keep their Vt.
set held      [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set name [$inst getName]
    if {[string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
        dict set held $name clock
        continue
    }
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[sta::is_clock $pin]} { lappend clock_pins [get_property $pin direction] }
    }
    if {![llength $clock_pins]} continue
    dict set held $name clock
    if {"output" ni $clock_pins} { dict set registers $name 1 }
}

# Logic cells reached from the given nets, forward through loads or backward
# through drivers, up to the first registers
proc logic_cone {nets direction} {
    set cone [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $cone $name] || [dict exists $::held $name]} continue
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                dict set cone $name 1
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL"} continue
                    if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $cone
}

# Port cones: from each input port to the first register, and from the last
# register to each output port. The top was timed with the tile's views, so a
# slower cell there would change the top's timing.
proc port_cones {} {
    set inputs  {}
    set outputs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend inputs $net } else { lappend outputs $net }
    }
    dict merge [logic_cone $inputs forward] [logic_cone $outputs backward]
}

set cone_cells 0
if {$::env(RECOVER_KEEP_PORT_CONES)} {
    set cones [port_cones]
    set cone_cells [dict size $cones]
    set held [dict merge $held $cones]
}
puts [format "recovery: %d cells held, %d registers and %d in port cones" \
          [dict size $held] [dict size $registers] $cone_cells]

# ------------------------------------------------------------------------------
# Moves, largest saving first
# ------------------------------------------------------------------------------
# An SLVT cell has two moves, to RVT and to LVT. The move to RVT saves more and
# comes first, and the move to LVT is tried only when it was undone.
set moves {}
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [flavour $master]
    if {$vt eq "" || [[$inst getMaster] isFiller] || [string match TAPCELL* $master]} continue
    incr cells
    if {$vt eq "R" || [dict exists $held [$inst getName]]} continue
    regexp {^(.*)_ASAP7_75t_} $master -> base
    set targets [expr {$vt eq "SL" ? {R L} : {R}}]
    foreach target $targets {
        set twin ${base}_ASAP7_75t_$target
        if {![dict exists $leakage $twin] || [$db findMaster $twin] eq "NULL"} continue
        lappend moves [list [expr {[dict get $leakage $master] - [dict get $leakage $twin]}] $inst $master $twin]
    }
}
set moves [lsort -real -decreasing -index 0 $moves]
puts [format "recovery: %d moves over %d standard cells" [llength $moves] $cells]

# Worst setup slack through a cell, at its data pins and outputs
proc worst_setup {inst} {
    set worst 1e9
    set pins [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]]
    if {![llength $pins]} { error "recovery: no pins found on [$inst getName]" }
    foreach pin $pins {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Rounds over every mode and corner
# ------------------------------------------------------------------------------
# Endpoints under a band at the start are allowed to stay there, no worse.
proc endpoints_under_band {} {
    set found [dict create]
    foreach scene [sta::scenes] {
        foreach {delay band} [list max $::setup_band min $::hold_band] {
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $band \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set key [list [$scene name] $delay [get_full_name [get_property $end endpoint]]]
                dict set found $key [list [get_property $end slack] $end]
            }
        }
    }
    return $found
}

# A move that slows a path is on it. One that speeds a path's driver through
# its lighter input loads a net of it. Moves are kept by the timer's names,
# which lack the database's escapes.
# Where none is on a setup path, a move that drives another input of a
# combinational cell on it: for setup the timer gives a cell's output the
# worst slew over all its inputs, so a slower side input can slow the next
# stage. Registers and macros pass no slew from input to output.
proc moves_near {end delay} {
    set near {}
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        set pins [concat [list $pin] [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]]
        foreach other $pins {
            if {[get_property $other is_port]} continue
            set name [string map {\\ ""} [get_full_name [$other instance]]]
            if {[dict exists $::moved $name]} { lappend near $name }
        }
        if {![get_property $pin is_port]} { lappend cells [$pin instance] }
    }
    if {![llength $near] && $delay eq "max"} {
        foreach cell $cells {
            if {[get_property $cell is_macro] || [get_property $cell is_sequential]} continue
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $input]
                if {$net eq ""} continue
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set name [string map {\\ ""} [get_full_name [$driver instance]]]
                    if {[dict exists $::moved $name]} { lappend near $name }
                }
            }
        }
        if {[llength $near]} {
            puts [format "recovery: %s at %.2f ps, moves at side inputs: %s" [get_full_name [get_property $end endpoint]] \
                      [get_property $end slack] [lsort -unique $near]]
        }
    }
    lsort -unique $near
}

# A move whose cell drives, or is, a pin over its limit
proc moves_at {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "recovery: no pin $name for an electrical miss" }
    set near {}
    set net [get_nets -quiet -of_objects $pin]
    foreach other [concat [list $pin] [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]] {
        if {[get_property $other is_port]} continue
        set inst [string map {\\ ""} [get_full_name [$other instance]]]
        if {[dict exists $::moved $inst]} { lappend near $inst }
    }
    return $near
}

proc undo {names} {
    foreach name [lsort -unique $names] {
        lassign [dict get $::moved $name] source inst
        $inst swapMaster [$::db findMaster $source]
        dict unset ::moved $name
        dict set ::frozen $name 1
    }
    llength [lsort -unique $names]
}

proc round {label} {
    set undone 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set offending {}
        dict for {key found} [endpoints_under_band] {
            lassign $found slack end
            set before [expr {[dict exists $::baseline $key] ? [lindex [dict get $::baseline $key] 0] : 1e9}]
            if {$slack >= $before - $::tolerance} continue
            set near [moves_near $end [lindex $key 1]]
            if {![llength $near]} {
                report_checks -path_delay [lindex $key 1] -scenes [lindex $key 0] -to [get_pins [lindex $key 2]] \
                    -format full_clock_expanded -fields {cap slew}
                error "recovery: $key fell to [format %.2f $slack] ps with no move near it"
            }
            lappend offending {*}$near
        }
        foreach name [electrical_misses] {
            if {$name ni $::misses_before} { lappend offending {*}[moves_at $name] }
        }
        if {![llength $offending]} break
        incr undone [undo $offending]
    }
    if {$pass > 20} { error "recovery: round $label still has offending moves after 20 passes" }
    set misses [electrical_misses]
    if {[llength $misses] > [llength $::misses_before]} {
        error "recovery: round $label leaves [llength $misses] pins over an electrical limit"
    }
    puts [format "recovery: round %s, %d cells moved, %d undone in the round, %d s" \
              $label [dict size $::moved] $undone [expr {[clock seconds] - $::started}]]
    return $undone
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
set baseline [endpoints_under_band]
set moved    [dict create]
set frozen   [dict create]
set tried    0
set failed   0
set skipped  0
set undone   0
set since    0
set rounds   0
set started  [clock seconds]
set leakage_before [leakage_uw]

foreach move $moves {
    lassign $move saving inst source target
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] ne $source || [dict exists $frozen $name]} continue
    if {[worst_setup $inst] < $setup_band} {
        incr skipped
        continue
    }
    incr tried
    $inst swapMaster [$db findMaster $target]
    if {[worst_setup $inst] < $setup_band} {
        $inst swapMaster [$db findMaster $source]
        incr failed
        continue
    }
    dict set moved $name [list $source $inst]
    if {[incr since] >= $batch} {
        incr undone [round [incr rounds]]
        set since 0
    }
}
incr undone [round [incr rounds]]
set leakage_after [leakage_uw]

# ------------------------------------------------------------------------------
# Figures and result
# ------------------------------------------------------------------------------
report_slacks after
puts [format "recovery: %d moves tried, %d undone at once, %d undone in %d rounds, %d cells kept moved, %d skipped under %.1f ps, %d s" \
          $tried $failed $undone $rounds [dict size $moved] $skipped $setup_band [expr {[clock seconds] - $started}]]
foreach {label totals} [list before $leakage_before after $leakage_after] {
    puts [format "recovery: leakage SS %-6s LVT %8.1f  RVT %8.1f  SLVT %8.1f  total %8.1f uW" $label \
              [dict get $totals L] [dict get $totals R] [dict get $totals SL] \
              [tcl::mathop::+ {*}[dict values $totals]]]
}

set log [open [file join $out_dir moves.tsv] w]
puts $log "instance\tfrom\tto"
dict for {name found} $moved {
    lassign $found source inst
    puts $log "$name\t$source\t[[$inst getMaster] getName]"
}
close $log

# Vt of the logic in front of each named group of registers
if {[info exists ::env(RECOVER_GROUPS)]} {
    foreach {group pattern} $::env(RECOVER_GROUPS) {
        set nets {}
        set members 0
        foreach name [dict keys $registers] {
            if {![string match $pattern [string map {\\ ""} $name]]} continue
            incr members
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        set count [dict create L 0 R 0 SL 0]
        foreach name [dict keys [logic_cone $nets backward]] {
            set vt [flavour [[[$block findInst $name] getMaster] getName]]
            if {$vt ne ""} { dict incr count $vt }
        }
        puts [format "recovery: group %-10s %5d registers, logic LVT %5d  RVT %5d  SLVT %5d" $group \
                  $members [dict get $count L] [dict get $count R] [dict get $count SL]]
    }
}

write_db $::env(RECOVER_RESULT)
