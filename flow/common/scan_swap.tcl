# ==============================================================================
# scan_swap.tcl : replace each DFFHQN by its SDFH scan twin
# ==============================================================================

# OpenROAD's scan_replace crashes on this platform and swapMaster refuses
# masters with more pins, so each flop is rebuilt under its own name.

set db    [ord::get_db]
set block [ord::get_db_block]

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

set scan_enable [port_net scan_en]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set flops  {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend others "[$inst getName] ($master)"
    }
}

foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block ${name}_qn] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    # Until the chains are stitched, each flop shifts its own output back in.
    [$scan findITerm SI] connect [dict get $nets QN]
}

puts "Scan swap: [llength $flops] flops now SDFH, [llength $others] other sequential cells"
foreach other [lrange $others 0 19] { puts "  not swapped: $other" }
if {[llength $others]} { puts "Warning: [llength $others] sequential cells have no scan twin" }
