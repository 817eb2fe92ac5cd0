# ==============================================================================
# recover_flat.tcl : Vt moves of both levels timed flat
# ==============================================================================

set scene_name $::env(RECOVER_SCENE)
set setup_band $::env(RECOVER_SETUP_GUARD_PS)
set hold_band  $::env(RECOVER_HOLD_GUARD_PS)
set tolerance  0.05

# ------------------------------------------------------------------------------
# Closed design, flat
# ------------------------------------------------------------------------------
foreach lib $::env(RECOVER_LIBS) { read_liberty $lib }
read_verilog $::env(RECOVER_TOP_NETLIST)
read_verilog $::env(RECOVER_TILE_NETLIST)
link_design curve_intersector

set tiles [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == triangle_tile"] { get_full_name $cell }]]
if {![llength $tiles]} { error "recovery: the top holds no tile" }

read_spef $::env(RECOVER_TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(RECOVER_TILE_SPEF) }

# The layout tool's timer set to sign-off's model, as for flat timing
source $::env(RECOVER_TIMER)

# The reference constraints carry the top's port budgets as its own timing
# sets them (flat_reference.tcl), with scan_en and test_mode held.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Cells by the timer's name
# ------------------------------------------------------------------------------
# A tile's cell stands once in each of the 16 instances, and a move or an undo
# in the tile changes all of them.
set cells [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] eq ""} { error "recovery: [get_full_name $cell] has no Liberty cell" }
    dict set cells [get_full_name $cell] $cell
}

proc copies {level name} {
    if {$level eq "curve_intersector"} { return [list $name] }
    lmap tile $::tiles { string cat $tile / $name }
}

proc swap {level name master} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq ""} { error "recovery: no Liberty cell $master" }
    foreach full [copies $level $name] {
        if {![dict exists $::cells $full]} { error "recovery: no cell $full in the flat design" }
        replace_cell [dict get $::cells $full] [lindex $lib_cell 0]
    }
}

# Level and name of the move that a flat instance name belongs to
proc move_of {full} {
    if {[dict exists $::moves curve_intersector $full]} { return [list curve_intersector $full] }
    if {[regexp {^([^/]+)/(.*)$} $full -> tile name] && $tile in $::tiles
        && [dict exists $::moves triangle_tile $name]} {
        return [list triangle_tile $name]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Endpoints under a band
# ------------------------------------------------------------------------------
# The timer keeps a limited number of path handles, so a long search keeps
# only each endpoint's pin, and its path is searched again when needed.
proc endpoints_under_band {} {
    set found [dict create]
    foreach {delay band} [list max $::setup_band min $::hold_band] {
        foreach end [find_timing_paths -path_delay $delay -slack_max $band \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            dict set found [list $delay [get_full_name $pin]] [list [get_property $end slack] $pin]
        }
    }
    return $found
}

proc report_worst {label} {
    puts [format "recovery flat: %-8s %-10s setup %7.1f  hold %6.1f" $label $::scene_name \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_worst closed
set baseline [endpoints_under_band]

# ------------------------------------------------------------------------------
# Moves of both levels
# ------------------------------------------------------------------------------
# Moves that an earlier scene undid stay undone here.
set moves [dict create]
set undone [dict create]
foreach {level file} [list triangle_tile $::env(RECOVER_TILE_MOVES) curve_intersector $::env(RECOVER_TOP_MOVES)] {
    set table [open $file]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name source target
        dict set moves $level $name [list $source $target]
    }
    close $table
}
foreach file $::env(RECOVER_UNDO_IN) {
    set table [open $file]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] level name
        dict set undone $level $name 1
    }
    close $table
}

set applied 0
dict for {level table} $moves {
    dict for {name found} $table {
        if {[dict exists $undone $level $name]} continue
        swap $level $name [lindex $found 1]
        incr applied
    }
}
set before 0
dict for {level names} $undone { incr before [dict size $names] }
puts [format "recovery flat: %d moves applied, %d undone before" $applied $before]
report_worst moved

# ------------------------------------------------------------------------------
# Undo moves on paths that fell
# ------------------------------------------------------------------------------
# As in the level's own recovery, a move is near a path when its cell is on
# the path or loads one of the path's nets, or, where none is on a setup
# path, when it drives another input of a combinational cell on the path,
# whose output slew it can set.
proc moves_near {end delay} {
    set near {}
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        set pins [concat [list $pin] [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]]
        foreach other $pins {
            if {[get_property $other is_port]} continue
            set move [move_of [get_full_name [$other instance]]]
            if {$move ne "" && ![dict exists $::undone {*}$move]} { lappend near $move }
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
                    set move [move_of [get_full_name [$driver instance]]]
                    if {$move ne "" && ![dict exists $::undone {*}$move]} { lappend near $move }
                }
            }
        }
        if {[llength $near]} {
            puts [format "recovery flat: %s at %.2f ps, moves at side inputs: %s" [get_full_name [get_property $end endpoint]] \
                      [get_property $end slack] [lsort -unique $near]]
        }
    }
    lsort -unique $near
}

set new_undos {}
for {set pass 1} {$pass <= 30} {incr pass} {
    set offending {}
    dict for {key found} [endpoints_under_band] {
        lassign $found slack pin
        set before [expr {[dict exists $baseline $key] ? [lindex [dict get $baseline $key] 0] : 1e9}]
        if {$slack >= $before - $tolerance} continue
        set end [find_timing_paths -path_delay [lindex $key 0] -to $pin -endpoint_path_count 1]
        set near [moves_near $end [lindex $key 0]]
        if {![llength $near]} {
            report_checks -path_delay [lindex $key 0] -to $pin -format full_clock_expanded
            error "recovery: $key fell to [format %.2f $slack] ps flat with no move near it"
        }
        lappend offending {*}$near
    }
    if {![llength $offending]} break
    foreach move [lsort -unique $offending] {
        lassign $move level name
        swap $level $name [lindex [dict get $moves $level $name] 0]
        dict set undone $level $name 1
        lappend new_undos $move
    }
    puts [format "recovery flat: pass %d, %d moves undone" $pass [llength [lsort -unique $offending]]]
}
if {$pass > 30} { error "recovery: flat moves still fall after 30 passes" }
report_worst kept

foreach level {triangle_tile curve_intersector} {
    set count 0
    foreach move $new_undos { if {[lindex $move 0] eq $level} { incr count } }
    puts [format "recovery flat: %-18s %5d moves undone in %s" $level $count $scene_name]
}

set out [open $::env(RECOVER_UNDO_OUT) w]
foreach move $new_undos { puts $out [join $move \t] }
close $out
