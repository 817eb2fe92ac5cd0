# ==============================================================================
# recover_undo.tcl : moves that flat timing undid, taken back
# ==============================================================================

set level $::env(DESIGN)

read_db $::env(RECOVER_PLAN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Moves of this level, by the timer's name
set moves [dict create]
set table [open $::env(RECOVER_MOVES)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name source target
    dict set moves $name [list $source $target]
}
close $table

set undo [dict create]
set table [open $::env(RECOVER_UNDO)]
while {[gets $table line] >= 0} {
    lassign [split $line \t] owner name
    if {$owner eq $level} { dict set undo $name 1 }
}
close $table

# ------------------------------------------------------------------------------
# Masters back
# ------------------------------------------------------------------------------
set taken [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $undo $name]} continue
    lassign [dict get $moves $name] source target
    if {[[$inst getMaster] getName] ne $target} {
        error "recovery: $name is [[$inst getMaster] getName], not the moved $target"
    }
    $inst swapMaster [$db findMaster $source]
    dict unset undo $name
    dict set taken $name 1
}
if {[dict size $undo]} { error "recovery: [dict size $undo] undone moves name no cell, such as [lindex [dict keys $undo] 0]" }

# Moves that stay, for the record
set out [open $::env(RECOVER_KEPT) w]
puts $out "instance\tfrom\tto"
dict for {name found} $moves {
    if {![dict exists $taken $name]} { puts $out [join [concat [list $name] $found] \t] }
}
close $out
puts [format "recovery: %s, %d of %d moves taken back after flat timing" $level [dict size $taken] [dict size $moves]]

write_db $::env(RECOVER_RESULT)
