# ==============================================================================
# report_placed.tcl : placed timing at SS, utilisation, DEF and netlist
# ==============================================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)

foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $results/3_place.odb
read_sdc $::env(ROOT)/constraints/$design.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
puts [format "wns %.1f ps" [sta::worst_slack -max]]
puts [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts [format "hold %.1f ps" [sta::worst_slack -min]]

# The worst path of each family of registers, with bit indices dropped, shows
# which stages the RTL owners need to look at.
proc family {pin} {
    regsub -all {\\?\[[0-9]+\\?\]} [get_full_name $pin] {} name
    regsub {/[A-Z]+$} $name {} name
    regsub -all {\$_DFF\w*} $name {} name
    return $name
}

set seen {}
set shown 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    puts [format "family %8.1f ps  %s" [get_property $path slack] $key]
    if {[incr shown] == 10} break
}
report_checks -path_delay max -path_group clk -group_path_count 2 -fields {fanout cap slew} -digits 1

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells 0
set scan  0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match SDFH* [$master getName]]} { incr scan }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
}
puts [format "cells %d (%d scan flops), cell area %.0f um2, macro area %.0f um2" $cells $scan $cell_area $macro_area]
puts [format "vt LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" {*}[lmap {flavour count} $flavours { expr {100.0 * $count / $cells} }]]
puts [format "core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

# At the top, utilisation counts the tiles' cells, not their outlines.
set inner_area 0.0
if {[info exists ::env(TILE_CELL_AREA)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "triangle_tile"} {
            set inner_area [expr {$inner_area + $::env(TILE_CELL_AREA)}]
            set tile [$inst getMaster]
            set macro_area [expr {$macro_area - [ord::dbu_to_microns [$tile getWidth]] * [ord::dbu_to_microns [$tile getHeight]]}]
        }
    }
}
puts [format "utilisation %.1f %%" [expr {100.0 * ($cell_area + $inner_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
write_def placed.def
write_verilog -remove_cells {TAPCELL*} placed.v
