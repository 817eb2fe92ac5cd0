# ==============================================================================
# place_ports.tcl : placed repair, then a held buffer at every input
# ==============================================================================

source [file join [file dirname [info script]] .. common repair_placed.tcl]

# The repairs after the tree folded the buffers of a few fill inputs into
# the fill registers' enable gates, so those ports met logic straight
# (top_signoff_01 and top_signoff_02), and placement had left a few job
# inputs on their registers. Every input but the clocks gets a buffer of its
# own where it has none, and its net is held from here on, so the buffer
# stays and may still be sized. Hold cells go behind it.
proc is_buffer {pin} {
    regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]
}

set added 0
set held  0
foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] in {clk pclk}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name port_buffer -net_name port_net
        incr added
    }
    set_dont_touch $net
    incr held
}
global_connect
detailed_placement
check_placement
puts "Input buffers added: $added, input nets held: $held"
