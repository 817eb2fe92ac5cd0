# ==============================================================================
# final_vt.tcl : SLVT share held under its limit
# ==============================================================================

# Synthesis maps about 28% of the tile's cells to SLVT, and the layout adds
# none, so the routed tile ended at 25.02% against a limit of 25%. SLVT cells
# with the most setup slack go to LVT, which shares their footprint and pins,
# so the routes stay as they are. Hold only gains.

set limit     $::env(VT_SLVT_SHARE)
set min_slack $::env(VT_SWAP_SLACK_PS)

# ------------------------------------------------------------------------------
# Timing on the extracted wires
# ------------------------------------------------------------------------------
# As in the final figures: each corner reads the extracted wires, and the
# port budgets follow the mean arrival on them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_vt.spef]
write_spef $spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "Vt swap: worst setup slack %.1f ps before" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set cells 0
set slvt  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend slvt $inst }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Cells on one path add up, so each swap is timed again and undone when its
# own slack falls under the floor.
proc worst_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set ranked {}
foreach inst $slvt {
    set slack [worst_slack $inst]
    if {$slack >= $min_slack} { lappend ranked [list $slack $inst] }
}

set floor  $::env(VT_KEEP_SLACK_PS)
set excess [expr {[llength $slvt] - int(floor($limit * $cells))}]
set swapped 0
set undone  0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    set inst   [lindex $entry 1]
    set master [$inst getMaster]
    set twin   [$db findMaster [regsub {_SL$} [$master getName] _L]]
    if {$twin eq "NULL"} { error "no LVT twin of [$master getName] for [$inst getName]" }
    $inst swapMaster $twin
    if {[worst_slack $inst] < $floor} {
        $inst swapMaster $master
        incr undone
        continue
    }
    incr swapped
}

set share [expr {100.0 * ([llength $slvt] - $swapped) / $cells}]
puts [format "Vt swap: %d of %d SLVT cells to LVT, %d undone, %d candidates over %.0f ps, SLVT %.2f %% of %d cells" \
          $swapped [llength $slvt] $undone [llength $ranked] $min_slack $share $cells]
puts [format "Vt swap: worst setup slack %.1f ps after" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {$swapped < $excess} { error "Vt swap: only $swapped of $excess SLVT cells keep $floor ps of slack" }
