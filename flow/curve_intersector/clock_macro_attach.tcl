# ==============================================================================
# clock_macro_attach.tcl : SRAM and tile clocks on the register tree
# ==============================================================================

# Each SRAM clock pin goes back onto the clk tree at the node that reaches it
# SRAM_CLOCK_LEAD ps (slow corner) ahead of the registers that launch its
# inputs. The lead covers the SRAM's 50 ps input hold by skew instead of
# delay cells on its 263 inputs.
#
# Each tile clock pin goes back at the node that reaches it the tile's own
# insertion delay ahead of the top registers that it exchanges data with, so
# that the tile's registers and those registers are clocked together.
set block [ord::get_db_block]
set lead  $::env(SRAM_CLOCK_LEAD)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# ------------------------------------------------------------------------------
# Nodes of the register tree
# ------------------------------------------------------------------------------
# Nets driven by the clk port or by a tree buffer, not behind a clock gate,
# with the place and late arrival of their driver.
set nodes {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
            dict set nodes [$net getName] [list 0.0 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        } else {
            set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            dict set nodes [$net getName] [list [late_arrival $pin] {*}[location $driver]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set front $next
}
puts "Macro clocks: [dict size $nodes] nodes of the register tree"

# ------------------------------------------------------------------------------
# Attach
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own near its clock pin, fed from a node of
# the tree within 150 um. The buffer's input tries the nodes that arrive
# before the target, latest first, until one reaches the pin within 8 ps of
# the target, or until four have come early. It keeps
# the try nearest the target, an early one before a late one, since buffers
# can only delay. A chain of up to three more buffers makes up what is still
# missing.
proc candidates {nodes target x y} {
    set found {}
    dict for {net node} $nodes {
        lassign $node arrival node_x node_y
        if {abs($node_x - $x) + abs($node_y - $y) > 150.0} continue
        if {$arrival > $target - 10.0} continue
        lappend found [list $net $arrival]
    }
    lmap entry [lsort -real -decreasing -index 1 $found] { lindex $entry 0 }
}

# Mean late arrival at the clock pins of registers
proc mean_arrival {clock_pins} {
    set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# $step is the offset of each further buffer from the clock pin, in um.
# It returns the node, the arrival and the buffers made.
proc attach {nodes pin target short buffer step} {
    set block [ord::get_db_block]
    set macro [[$pin getInst] getName]
    set clock_pin "$macro/[[$pin getMTerm] getName]"
    lassign [location $pin] x y
    lassign $step step_x step_y

    set tries [candidates $nodes $target $x $y]
    if {![llength $tries]} { error "Macro clocks: no node of the tree reaches $macro by [format %.0f $target] ps" }
    $pin connect [$block findNet [lindex $tries 0]]
    set first [insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] \
                   -buffer_name ${short}_clock -net_name ${short}_clock \
                   -location [list [expr {$x + $step_x}] [expr {$y + $step_y}]]]
    set made [list $first]
    set buffer_inst [$block findInst [get_full_name $first]]
    set input [$buffer_inst findITerm A]

    # The buffer stands beside the node's driver, so that the node carries a
    # stub and the buffer drives the long wire. A long wire on a node of the
    # upper tree slowed every register below it.
    set scores {}
    set early 0
    foreach node $tries {
        $input disconnect
        $input connect [$block findNet $node]
        lassign [lrange [dict get $nodes $node] 1 2] node_x node_y
        $buffer_inst setLocation [ord::microns_to_dbu $node_x] [ord::microns_to_dbu $node_y]
        estimate_parasitics -placement
        set arrival [late_arrival $clock_pin]
        lappend scores [list $node [expr {$arrival > $target + 8.0 ? 1000.0 + $arrival - $target : abs($arrival - $target)}]]
        if {abs($arrival - $target) <= 8.0} break
        if {$arrival < $target - 8.0 && [incr early] > 3} break
    }
    set node [lindex [lsort -real -index 1 $scores] 0 0]
    $input disconnect
    $input connect [$block findNet $node]
    lassign [lrange [dict get $nodes $node] 1 2] node_x node_y
    $buffer_inst setLocation [ord::microns_to_dbu $node_x] [ord::microns_to_dbu $node_y]
    estimate_parasitics -placement
    set arrival [late_arrival $clock_pin]

    set chain 0
    while {$arrival < $target - 8.0 && $chain < 3} {
        incr chain
        lappend made [insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] \
                          -buffer_name ${short}_delay_$chain -net_name ${short}_delay_$chain \
                          -location [list [expr {$x + $step_x * ($chain + 1)}] [expr {$y + $step_y * ($chain + 1)}]]]
        estimate_parasitics -placement
        set arrival [late_arrival $clock_pin]
    }
    list $node $arrival $made
}

# SRAMs, a lead ahead of the registers that launch their inputs
set kept {}
foreach pin $::sram_clock_pins {
    set sram [[$pin getInst] getName]
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_port]} { lappend launch $start }
    }
    set reference [mean_arrival $launch]
    regsub -all {\W+} [regsub {^u_block_buffer\.} $sram {}] {_} short
    set side [expr {[[$pin getInst] getOrient] eq "MY" ? 2.0 : -2.0}]
    lassign [attach $nodes $pin [expr {$reference - $lead}] $short $::env(SRAM_CLOCK_BUFFER) [list $side 0.0]] \
        node arrival made
    lappend kept {*}$made
    puts [format "Macro clocks: %-36s from %-24s reference %6.1f ps, arrival %6.1f ps, lead %5.1f ps, %d buffers" \
              $sram $node $reference $arrival [expr {$reference - $arrival}] [llength $made]]
}

# Tiles. The tree builder hangs each tile clock pin at a tree level that it
# picks from the insertion delay of the tile's view and all registers. From
# one placement to the next that level moved by one, 50 to 70 ps, against
# the bank's registers behind their clock gates. Each tile whose registers,
# by the insertion delay of its slow view, miss the mean arrival of the top
# registers that launch its ray inputs and capture its hit outputs by more
# than 8 ps is moved as the SRAMs are. The vertex inputs come from the SRAMs,
# which are clocked apart. A branch left with no load goes.
set view [open $::env(TILE_VIEWS)/triangle_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "Macro clocks: no clock tree delay in the tile's slow view"
}

proc prune {net} {
    set block [ord::get_db_block]
    set removed 0
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads || [llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
    return $removed
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "triangle_tile"} { lappend tiles $inst }
}
set moved 0
set pruned 0
foreach inst $tiles {
    set tile [$inst getName]
    set pin  [$inst findITerm clk]
    set registers {}
    foreach start [get_fanin -to [get_pins $tile/ray_*] -startpoints_only] {
        if {![get_property $start is_port]} { lappend registers $start }
    }
    foreach end [get_fanout -from [get_pins $tile/hit_*] -endpoints_only] {
        set cell [get_cells -of_objects $end]
        if {![get_property $cell is_macro]} { lappend registers [get_pins [get_full_name $cell]/CLK] }
    }
    if {![llength $registers]} { error "Macro clocks: $tile exchanges data with no register" }
    set reference [mean_arrival $registers]
    set target    [expr {$reference - $insertion}]
    set before    [late_arrival $tile/clk]
    if {abs($before - $target) <= 8.0} {
        puts [format "Macro clocks: %-36s kept, reference %6.1f ps, arrival %6.1f ps, registers %6.1f ps" \
                  $tile $reference $before [expr {$before + $insertion}]]
        continue
    }

    set old [$pin getNet]
    $pin disconnect
    incr pruned [prune $old]
    set nodes [dict filter $nodes script {net node} { expr {[$block findNet $net] ne "NULL"} }]
    set side [expr {[$inst getOrient] in {R0 MY} ? -2.0 : 2.0}]
    lassign [attach $nodes $pin $target [regsub {^u_} $tile {}] $::env(TILE_CLOCK_BUFFER) [list 0.0 $side]] \
        node arrival made
    lappend kept {*}$made
    incr moved
    puts [format "Macro clocks: %-36s from %-24s reference %6.1f ps, arrival %6.1f ps (%6.1f before), registers %6.1f ps, %d buffers" \
              $tile $node $reference $arrival $before [expr {$arrival + $insertion}] [llength $made]]
}
puts "Macro clocks: $moved tile clock pins moved, $pruned tree buffers left without load removed"

# The repairs to come must not even these out again.
foreach cell $kept {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------
# Nets of the clk tree that reach no register, tile clock pins included, get
# double width and spacing. The SRAM branches stay as they are.
create_ndr -name clock_trunk -width *2 -spacing *2

set trunks 0
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match {BUF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
                lappend next [[[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
            } elseif {![$master isBlock]} {
                incr registers
            }
        }
        if {!$registers && ![regexp {_(clock|delay_\d)} [$net getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
    set front $next
}
puts "Clock trunks: $trunks nets with double width and spacing"

source [file join [file dirname [info script]] ../common/clock_repair.tcl]
