# ==============================================================================
# figures.tcl : slack and area of a stage at each corner
# ==============================================================================

# Each line starts with "figure", so the make rules collect them from the
# stage logs. Slacks are in ps, areas in um2 without taps and fill.
proc report_figures {stage} {
    foreach scene [sta::scenes] {
        set wns  [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
        puts [format "figure %-6s %-5s wns %7.1f  tns %9.1f  hold %6.1f  hold_tns %8.1f" \
                  $stage [$scene name] $wns $tns $hold $hold_tns]
    }

    set area  0.0
    set cells 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
        if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    }
    puts [format "figure %-6s cells %d  buffers %d  area %.0f" $stage $cells $buffers $area]
}
