# ==============================================================================
# pins.tcl : tile pins on the spine-facing edge, grouped
# ==============================================================================

# The pins lie on the south edge of the drawn tile. North-row copies (R0, MY)
# keep it facing south and south-row copies (MX, R180) turn it north, so in
# every copy it faces the spine. The groups start at the east corner, which
# R0 and MX keep and MY and R180 move west, so in every column they lie at
# the end nearest the bank's logic strip. The vertex group comes first, above
# the SRAM pin edge, then the constants, the hit outputs and the controls.

# Every pin is on M5, two tracks apart. The die width is 0.024 um past a
# multiple of the M5 pitch, so the pins of a mirrored copy fall on the top's
# M5 tracks too. M3 pins cannot do that: no die width puts the M3 and M5
# tracks of a mirrored copy on the top's at the same time. Each group returns
# the x at which the next one starts, 1 um further west.
proc place_group {east_end ports} {
    set pin_step 0.096
    set index 0
    foreach port $ports {
        set x [expr {$east_end - $index * $pin_step}]
        place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
        incr index
    }
    expr {$east_end - $index * $pin_step - 1.0}
}

proc bus {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# ------------------------------------------------------------------------------
# Groups, east to west
# ------------------------------------------------------------------------------
set die  [[ord::get_db_block] getDieArea]
set next [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}]
set next [place_group $next [concat tri_valid [bus tri_p0*] [bus tri_p1*] [bus tri_p2*] [bus ray_kz*] ray_swap]]
set next [place_group $next [concat [bus ray_org_*] [bus ray_shear_*] [bus ray_scale*] [bus ray_tmin*] [bus ray_tmax*]]]
set next [place_group $next [concat hit_valid hit_found [bus hit_t*] [bus hit_u*] [bus hit_v*]]]
set next [place_group $next [concat clk rst_n scan_en [bus scan_in*] [bus scan_out*]]]
puts [format "Tile pins: %.1f um of the south edge from the east corner" \
          [expr {[ord::dbu_to_microns [$die xMax]] - $next}]]
