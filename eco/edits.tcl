# ==============================================================================
# edits.tcl : netlist edits of a functional ECO, by query
# ==============================================================================
# The generated edit list calls these procedures. Every object of the
# database is found by its name or through its connections, so the list
# names only registers, macros, ports and the ECO's own cells and nets.

namespace eval eco {
    variable hold_count 0
    variable taps
    variable leaves
    variable leaf_count 0
    variable tap_count 0
    variable added_cells {}
    variable added_nets {}
    variable removed_cells {}
    variable loose_nets {}
    variable rewired {}
}

proc eco_block {} { return [ord::get_db_block] }

# The database keeps the brackets of a register's name escaped, as it read
# them from the netlist. A new register takes the same form, or the DEF
# writes its brackets as a bus index and the extracted wires miss its pins.
proc eco_db_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[eco_block] findInst [eco_db_name $name]] }
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    return $iterm
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
proc eco_net {name} {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [eco_block] $name]
        lappend eco::added_nets $name
    }
    return $net
}

# New loads reach a net of the base through one tap buffer beside the
# net's driver, so the base's paths see one small load more and the new
# wiring hangs on a net of the ECO's own, which repair may buffer and size.
# Without it, the found bits' 15 loads on the record's found flag and the
# head flag's loads on the read pointer slowed the result register's paths
# by up to 25 ps, which repair could not win back with the base held.
proc eco_tap {net} {
    if {[info exists eco::taps([$net getName])]} { return $eco::taps([$net getName]) }
    set name "eco_tap_[incr eco::tap_count]"
    set buffer [eco_cell $name BUFx2_ASAP7_75t_R]
    set out [eco_net "${name}_net"]
    [eco_iterm $buffer A] connect $net
    [eco_iterm $buffer Y] connect $out
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
    if {[$buffer getPlacementStatus] eq "NONE"} {
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] found x y
            if {$found} {
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
        }
    }
    set eco::taps([$net getName]) $out
    return $out
}

# The net on a pin of a register or macro that the layout already holds
proc eco_pin_net {name pin} {
    set inst [eco_find_inst $name]
    set iterm [eco_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net "eco_net_[regsub -all {[^A-Za-z0-9_]} $name/$pin _]"]
        $iterm connect $net
    }
    if {[$inst getName] in $eco::added_cells} { return $net }
    return [eco_tap $net]
}

# An input port's logic hangs on its port buffer, so new loads go there too
proc eco_port_net {name} {
    set port [[eco_block] findBTerm $name]
    if {$port eq "NULL"} { error "ECO: no port $name" }
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
            return [eco_tap [[eco_iterm $buffer Y] getNet]]
        }
    }
    return [eco_tap $net]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create [eco_block] $cell [eco_db_name $name]]
    if {$inst eq "NULL"} { error "ECO: could not create $name" }
    lappend eco::added_cells [eco_db_name $name]
    return $inst
}

proc eco_connect {name pin net} {
    set iterm [eco_iterm [eco_find_inst $name] $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# A point of the layout takes the new cone's net. Its old net is swept
# later, once nothing reads it.
proc eco_drive {name pin net} {
    set iterm [eco_iterm [eco_find_inst $name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend eco::loose_nets [$old getName]
    }
    $iterm connect $net
    lappend eco::rewired "$name/$pin"
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# A new register stands beside an existing register of its clock branch and
# shares its scan enable. Its clock comes from a leaf buffer of the ECO's
# own, a copy of that register's leaf buffer on the same parent net, so the
# leaves of the base keep their loads and arrivals. A first run hung 16 new
# registers on each of two port-register leaves, which moved res_valid's
# clock by 38 ps, past the port registers' 45 ps. The new register joins
# its neighbour's chain right after it.
proc eco_clock_net {near} {
    set leaf [[eco_iterm $near CLK] getNet]
    if {[info exists eco::leaves([$leaf getName])]} { return $eco::leaves([$leaf getName]) }
    set driver {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        puts "ECO: the clock of [$near getName] comes from no leaf buffer, so the new register shares its net"
        set eco::leaves([$leaf getName]) $leaf
        return $leaf
    }
    set name "eco_clkbuf_[incr eco::leaf_count]"
    set buffer [eco_cell $name [[$driver getMaster] getName]]
    set out [eco_net "${name}_net"]
    [eco_iterm $buffer A] connect [[eco_iterm $driver A] getNet]
    [eco_iterm $buffer Y] connect $out
    $out setSigType CLOCK
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set eco::leaves([$leaf getName]) $out
    return $out
}

proc eco_register {name master sibling} {
    set near [eco_find_inst $sibling]
    set inst [eco_cell $name $master]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setOrient [$near getOrient]
    $inst setPlacementStatus PLACED
    [eco_iterm $inst CLK] connect [eco_clock_net $near]
    [eco_iterm $inst SE] connect [[eco_iterm $near SE] getNet]
    set output [eco_net "eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    [eco_iterm $inst QN] connect $output
    eco_chain_insert $near $inst
}

proc eco_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The next hop of a flop's chain: the SI pin, or the scan output buffer's
# input, that its QN reaches through buffers and inverter pairs only. Repair
# may hang the hop on a pair that also drives logic.
proc eco_chain_next {flop} {
    set targets {}
    set queue [list [[eco_iterm $flop QN] getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend targets $iterm
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                lappend targets $iterm
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[eco_iterm $inst Y] getNet]
            }
        }
    }
    if {[llength $targets] != 1} {
        error "ECO: [$flop getName] reaches [llength $targets] chain inputs"
    }
    return [lindex $targets 0]
}

# The hop's own buffers, which drive nothing else, move with the hop.
# Inverters stay, so that the hop keeps its polarity.
proc eco_hop_root {target} {
    set root $target
    while 1 {
        set net [$root getNet]
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] != 1 || [llength [$net getBTerms]]} break
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![eco_is_buffer $driver]} break
        set root [eco_iterm $driver A]
    }
    return $root
}

# The hop from the new register to the old one leaves an ECO clock leaf,
# which arrives before the old register's leaf, so it starts with a hold
# cell. Without it that hop missed hold by up to 10.6 ps at FF at sign-off.
proc eco_chain_insert {before flop} {
    set root [eco_hop_root [eco_chain_next $before]]
    set from [[eco_iterm $before QN] getNet]
    [eco_iterm $flop SI] connect $from
    set name "eco_hold_[incr eco::hold_count]"
    set delay [eco_cell $name $::env(ECO_HOLD_CELL)]
    set hop [eco_net "${name}_net"]
    [eco_iterm $delay A] connect [[eco_iterm $flop QN] getNet]
    [eco_iterm $delay Y] connect $hop
    lassign [$flop getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $root disconnect
    $root connect $hop
}

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
# Cells whose outputs nothing reads any more go, back through their inputs.
# Registers, macros, taps and fill stay.
proc eco_sweep {} {
    set block [eco_block]
    set queue $eco::loose_nets
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] || [llength [$net getBTerms]]} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[[$driver getMaster] isBlock]} continue
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master]} continue
            set used 0
            foreach iterm [$driver getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set other [$iterm getNet]
                foreach load [$other getITerms] { if {[$load isInputSignal]} { set used 1 } }
                if {[llength [$other getBTerms]]} { set used 1 }
            }
            if {$used} continue
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend queue [$input getName] }
            }
            lappend eco::removed_cells "[$driver getName] $master"
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
    puts "ECO: [llength $eco::added_cells] cells added, [llength $eco::removed_cells] removed,\
          [llength $eco::rewired] pins given new cones"
}

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------
# Each new cell starts at the median place of the cells that its outputs
# reach through new logic: the registers and old cells at the ends of its
# fan-out. Logic shared by a few far ends, such as the counter read at the
# control logic, then stays with the many near ones, such as the counter's
# own registers. The legalizer moves each cell to the nearest free sites.
proc eco_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc eco_fanout_ends {inst new_cells} {
    set ends {}
    set seen [list [$inst getName]]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[$cell getName] in $seen} continue
                lappend seen [$cell getName]
                if {[dict exists $new_cells [$cell getName]] && [$cell getPlacementStatus] eq "NONE"} {
                    lappend queue $cell
                } else {
                    lappend ends $cell
                }
            }
            foreach port [$net getBTerms] {
                lappend ends $port
            }
        }
    }
    return $ends
}

proc eco_first_places {} {
    set block [eco_block]
    set new_cells [dict create]
    foreach name $eco::added_cells { dict set new_cells $name 1 }
    set unplaced {}
    foreach name $eco::added_cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "NONE"} { lappend unplaced $inst }
    }
    set places {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach end [eco_fanout_ends $inst $new_cells] {
            if {[string match *dbBTerm* $end]} {
                lassign [$end getFirstPinLocation] found x y
                if {!$found} continue
            } elseif {[$end getPlacementStatus] ne "NONE"} {
                lassign [$end getLocation] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} { error "ECO: [$inst getName] reaches no placed cell" }
        lappend places $inst [eco_median $xs] [eco_median $ys]
    }
    foreach {inst x y} $places {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Fan-in and fan-out of the change
# ------------------------------------------------------------------------------
# The drivers of the nets that new cells read, the loads of the nets that
# they drive, and the registers whose pins took a new cone. Repair may
# size these, and holds every other cell of the base as it is.
proc eco_neighbours {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
                lappend neighbours [list inst [$other getInst]]
            }
        }
    }
    return $neighbours
}

proc eco_change_neighbours {} {
    set block [eco_block]
    set names [dict create]
    foreach name $eco::added_cells {
        foreach neighbour [eco_neighbours [$block findInst $name]] {
            lassign $neighbour kind object
            if {$kind eq "inst"} { dict set names [$object getName] 1 }
        }
    }
    foreach pin $eco::rewired {
        dict set names [file dirname $pin] 1
    }
    foreach name $eco::added_cells { dict unset names $name }
    return [dict keys $names]
}
