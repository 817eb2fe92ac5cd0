# ==============================================================================
# eco_apply.tcl : hit counter ECO on the routed, recovered top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow common figures.tcl]
source [file join [file dirname [info script]] .. eco edits.tcl]

# ------------------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------------------
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extracted wires for every corner, as in the routed repair
set rules $::env(RCX_RULES)
define_process_corner -ext_model_index 0 X
proc read_extracted {rules name} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}
read_extracted $rules eco_base
report_figures base

# Every cell of the base keeps its place and master, but those that the
# change reaches, which repair may size
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller] && ![$inst isDoNotTouch]} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
follow_edits
source $::env(ECO_EDITS)
eco_sweep
eco_first_places
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

# Every net of the base is held too, those that new cells read through a
# tap or a scan input included, so that repair buffers only the ECO's own
# nets. With the tapped nets free, repair put buffers between the base's
# drivers and loads and took res_ready to res_data from 11.5 to -1.1 ps.
set new_nets [dict create]
foreach name $eco::added_nets { dict set new_nets $name 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $new_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
}
puts "ECO: [llength $held] cells and [llength $held_nets] nets of the base held"

# New cells go to free sites beside their first places, and only the nets
# whose pins changed are routed again, first globally.
set result [follow_edits]
puts "ECO: placed and routed globally: $result"

# The port budgets follow the mean clock arrival at the port registers, which
# the new registers' loads on the clock leaves may move
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The new cones come from synthesis unbuffered. Their slew and load limits
# are repaired on the global routes. New cells may be sized, moved or
# rebuilt, the base cells next to them sized in place, and buffers go on
# the nets that reach them.
set neighbours [eco_change_neighbours]
puts "ECO: [llength $neighbours] cells of the base in the change's fan-in and fan-out"
foreach name $neighbours {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { $inst setDoNotTouch 0 }
}
repair_design
set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
puts "ECO: placed and routed: $result"
puts "ECO: route markers left after mending: [finish_route]"
read_extracted $rules eco_routed
report_figures routed
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_db [file join $::env(RESULTS_DIR) eco_routed.odb]

# The global routes time the unchanged nets only roughly, so the late paths
# of the new cones are repaired once they are routed and extracted.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_placing_again
set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
puts "ECO: repaired and routed: $result"
set markers [finish_route]
puts "ECO: route markers left after mending: $markers"
if {$markers} {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1
    set markers [finish_route]
    puts "ECO: route markers left after routing again: $markers"
}
read_extracted $rules eco_edited
report_figures edited
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_db [file join $::env(RESULTS_DIR) eco_edited.odb]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# A held base cell whose output is over a slew or load limit may be sized,
# since rerouting a neighbour can lengthen its wire. One such driver of an
# SRAM's input missed the slew limit by 29 ps at sign-off.
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set released {}
foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![$inst isDoNotTouch] || [$inst getName] ni $held} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    lappend released [$inst getName]
}
puts "ECO: [llength [lsort -unique $released]] held cells over a slew or load limit released for repair"

# The last violations, by rounds of routed repair
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $rules]
read_extracted $rules eco_repaired
report_figures repaired


# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------
# The base cells stay held in the saved database, so that the Vt recovery
# that follows moves only the ECO's cells.
set out [open $::env(ECO_CHANGES) w]
foreach name $eco::added_cells { puts $out "added\t$name\t[[[$block findInst $name] getMaster] getName]" }
foreach entry $eco::removed_cells { puts $out "removed\t[join $entry \t]" }
foreach pin $eco::rewired { puts $out "rewired\t$pin" }
close $out
set out [open $::env(ECO_HELD) w]
foreach name $held { puts $out "cell\t$name" }
foreach name $held_nets { puts $out "net\t$name" }
close $out

write_db $::env(ECO_RESULT)
exit
