# ==============================================================================
# scan_stitch.tcl : stitch scan chains by location after placement
# ==============================================================================

# SCAN_CHAINS lists, for each clock, its first chain and its number of
# chains, such as "clk 64 7 pclk 71 1". Chain k runs from scan_in[k] to
# scan_out[k]. SDFH has only QN, so each flop inverts the shifted data.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $name]
    set net   [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of flops in bands 5 um high, alternating in direction. The sort by
# band comes last, since a stable sort keeps the x order within a band.
proc serpentine {flops upward {band 5.0}} {
    set keyed [lmap flop $flops {
        lassign [centre $flop] x y
        set row [expr {int($y / $band)}]
        list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $flop
    }]
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Before the tree, the driver of a flop's clock net is its clock gate, or the
# clock port for a flop without one.
proc branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Flops of one clock branch stay together, so a hop crosses from one branch
# to another only between branches. Hold on such a hop sees the derates on
# the whole uncommon clock path. Branches follow each other west to east by
# their centre, and each runs as a serpentine, upward and downward in turn.
proc order_domain {flops} {
    set groups [dict create]
    foreach flop $flops { dict lappend groups [branch $flop] $flop }
    set keyed {}
    dict for {name members} $groups {
        set sum 0.0
        foreach flop $members { set sum [expr {$sum + [lindex [centre $flop] 0]}] }
        lappend keyed [list [expr {$sum / [llength $members]}] $name]
    }
    set order {}
    set upward 1
    foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend order {*}[serpentine [dict get $groups [lindex $entry 1]] $upward]
        set upward [expr {!$upward}]
    }
    return $order
}

# A synchronizer's first stage samples another clock or a raw reset, so it
# must never drive a scan output.
proc first_stage {flop domain} {
    set name  [$flop getName]
    set async [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only] {
        if {[get_property $start is_port]} {
            if {[get_name $start] in $async} { return 1 }
        } elseif {[[ord::get_db_block] findInst [get_full_name [get_property $start instance]]] ni $domain} {
            return 1
        }
    }
    return 0
}

# Each scan output was tied low by a cell of its own, which goes.
proc drop_tie {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
}

proc stitch {chain flops} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        drop_tie $old
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }

    # The chain's last flop also drives functional logic, so a buffer of
    # its own drives the port.
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set out    [odb::dbNet_create [ord::get_db_block] "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    $port connect $out
    lassign [centre [lindex $flops end]] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 1000000}]
set stitched 0
foreach {clock first count} $::env(SCAN_CHAINS) {
    set domain {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend domain $inst }
    }
    set ordered [order_domain $domain]
    puts "Scan branches of $clock: [llength [lsort -unique [lmap flop $domain { branch $flop }]]]"

    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size  [expr {([llength $ordered] * ($index + 1)) / $count - $start}]
        set chain [lrange $ordered $start [expr {$start + $size - 1}]]
        incr start $size
        if {$size > $max_length} { error "Scan chain [expr {$first + $index}] holds $size flops, over $max_length" }

        for {set tail [expr {$size - 1}]} {$tail >= 0 && [first_stage [lindex $chain $tail] $domain]} {incr tail -1} {}
        if {$tail < $size - 1} {
            set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
        }
        stitch [expr {$first + $index}] $chain
        puts "Scan chain [expr {$first + $index}]: $clock, $size flops"
        incr stitched $size
    }
}

set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr loose }
}
# The scan output buffers take their supplies like every other cell.
global_connect

puts "Scan stitch: $stitched flops in chains, $loose left out"
if {$loose} { error "$loose scan flops belong to no chain" }
