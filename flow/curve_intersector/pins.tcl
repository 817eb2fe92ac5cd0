# ==============================================================================
# pins.tcl : top pins, job and result west, fill north, rest south
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc bus {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Pins alternate between two layers at 0.096 um, so each layer has a pin
# every 0.192 um: four M4 or M5 tracks and three M6 or M7 tracks. A run is
# centred on the given point of its edge.
proc place_run {ports edge centre layers} {
    set step 0.096
    set first [expr {$centre - ([llength $ports] - 1) * $step / 2}]
    set die [[ord::get_db_block] getDieArea]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] \
            -location $location -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# West: job and result ports, within the spine
# ------------------------------------------------------------------------------
# The spine's centre line is the die's, since the two tile rows are alike.
# Job pins take the south half of the run and result pins the north half.
set job    [concat job_valid job_ready [bus job_data*]]
set result [concat res_valid res_ready [bus res_data*]]
place_run [concat $job $result] west [expr {$die_height / 2}] {M4 M6}

# ------------------------------------------------------------------------------
# North: fill port, centred
# ------------------------------------------------------------------------------
place_run [concat fill_valid fill_ready [bus fill_addr*] [bus fill_data*]] north [expr {$die_width / 2}] {M5 M7}

# ------------------------------------------------------------------------------
# South: clocks, resets, APB, scan and test, centred
# ------------------------------------------------------------------------------
# The clocks sit near the middle of the run, below the spine centre.
set apb  [concat apb_psel apb_penable apb_pwrite [bus apb_paddr*] [bus apb_pwdata*] [bus apb_pstrb*] \
              [bus apb_pprot*] [bus apb_prdata*] apb_pready apb_pslverr]
set scan [concat scan_en test_mode [bus scan_in*] [bus scan_out*]]
place_run [concat $apb presetn pclk clk rst_n $scan] south [expr {$die_width / 2}] {M5 M7}
