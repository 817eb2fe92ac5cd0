# ==============================================================================
# clock_macro_detach.tcl : SRAM clock pins off the net before the tree
# ==============================================================================

source [file join [file dirname [info script]] ../common/clock_wires.tcl]

# The tree gives the tile pins their place, so the placement's stand-in goes.
# clock_macro_attach.tcl moves them where their bank's registers need them.
unset_clock_latency [get_pins u_tile_*/clk]

# The tree builder puts macros on a tree of their own and clocked an SRAM
# 150 ps ahead of its registers. The SRAM clock pins leave the net here, and
# clock_macro_attach.tcl hangs them on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend ::sram_clock_pins $pin
}
puts "Macro clocks: [llength $::sram_clock_pins] SRAM pins taken off the clock before the tree"
