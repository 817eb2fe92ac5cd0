# ==============================================================================
# clock_sram_attach.tcl : SRAM clocks on the register tree, ahead
# ==============================================================================

# Each SRAM clock pin goes back onto the clk tree at the node that reaches it
# SRAM_CLOCK_LEAD ps (slow corner) ahead of the registers that launch its
# inputs. The lead covers the SRAM's 50 ps input hold by skew instead of
# delay cells on its 263 inputs.
set block  [ord::get_db_block]
set lead   $::env(SRAM_CLOCK_LEAD)
set buffer $::env(SRAM_CLOCK_BUFFER)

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
puts "SRAM clocks: [dict size $nodes] nodes of the register tree"

# ------------------------------------------------------------------------------
# Attach
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own near its clock pin, fed from a node of
# the tree within 150 um. The first try assumes 40 ps for the buffer and its
# wires. Each later try takes the delay just measured and moves the buffer's
# input to the latest node that is early enough. A chain of up to three more
# buffers makes up what is still missing.
proc pick_node {nodes target delay x y} {
    set best ""
    set best_arrival -1e9
    dict for {net node} $nodes {
        lassign $node arrival node_x node_y
        if {abs($node_x - $x) + abs($node_y - $y) > 150.0} continue
        if {$arrival + $delay > $target} continue
        if {$arrival > $best_arrival} {
            set best $net
            set best_arrival $arrival
        }
    }
    return $best
}

set kept {}
foreach pin $::sram_clock_pins {
    set sram [[$pin getInst] getName]
    set clock_pin "$sram/clk"
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_port]} { lappend launch [get_property $start arrival_max_rise] }
    }
    set reference [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set target [expr {$reference - $lead}]
    lassign [location $pin] x y
    regsub -all {\W+} [regsub {^u_block_buffer\.} $sram {}] {_} short
    set side [expr {[[$pin getInst] getOrient] eq "MY" ? 2.0 : -2.0}]

    set delay 40.0
    set tries {}
    set first ""
    for {set try 0} {$try < 4} {incr try} {
        set node [pick_node $nodes $target $delay $x $y]
        if {$node eq "" || [dict exists $tries $node]} break
        if {$first eq ""} {
            $pin connect [$block findNet $node]
            set first [insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] \
                           -buffer_name ${short}_clock -net_name ${short}_clock \
                           -location [list [expr {$x + $side}] $y]]
            set input [[$block findInst [get_full_name $first]] findITerm A]
            lappend kept $first
        } else {
            $input disconnect
            $input connect [$block findNet $node]
        }
        estimate_parasitics -placement
        set arrival [late_arrival $clock_pin]
        dict set tries $node $arrival
        set delay [expr {$arrival - [lindex [dict get $nodes $node] 0]}]
        if {abs($arrival - $target) <= 8.0} break
    }
    if {$first eq ""} { error "SRAM clocks: no node of the tree reaches $sram by [format %.0f $target] ps" }

    # The try nearest the target wins, an early one before a late one, since
    # buffers can only delay.
    set node [lindex [lsort -real -index 1 [lmap {net arrival} $tries {
        list $net [expr {$arrival > $target + 8.0 ? 1000.0 + $arrival - $target : abs($arrival - $target)}]
    }]] 0 0]
    $input disconnect
    $input connect [$block findNet $node]
    estimate_parasitics -placement
    set arrival [late_arrival $clock_pin]

    set chain 0
    while {$arrival < $target - 8.0 && $chain < 3} {
        incr chain
        lappend kept [insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] \
                          -buffer_name ${short}_delay_$chain -net_name ${short}_delay_$chain \
                          -location [list [expr {$x + $side * ($chain + 1)}] $y]]
        estimate_parasitics -placement
        set arrival [late_arrival $clock_pin]
    }
    puts [format "SRAM clocks: %-36s from %-24s reference %6.1f ps, arrival %6.1f ps, lead %5.1f ps, %d buffers" \
              $sram $node $reference $arrival [expr {$reference - $arrival}] [expr {$chain + 1}]]
}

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
