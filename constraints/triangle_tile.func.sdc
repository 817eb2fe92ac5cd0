# ==============================================================================
# triangle_tile.func.sdc : tile constraints, functional mode (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Functional mode holds scan_en at 0. The layout flow sets FLOW_SCAN_FREE and
# leaves it free, so that shift paths get hold repair from the same file.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en switches only under the shift clock, eleven times slower, so
    # in the flow its setup gets that period and repair spends nothing on it.
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------
# The top drives every pin through a repeater and loads every output with one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Each input is launched at the top one cycle before the tile captures it, and
# each output is captured by a top register. The budgets below are the top's
# share of that cycle, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set vertex_group   [get_ports {tri_valid tri_p0* tri_p1* tri_p2* ray_kz* ray_swap}]
set constant_group [get_ports {ray_org_* ray_shear_* ray_scale* ray_tmin* ray_tmax*}]
set hit_outputs    [get_ports {hit_*}]

# Vertex group: SRAM clock-to-output (218 ps, clocked 60 ps early) and about
# 160 ps of repeated wire from the bank's pin edge.
set_input_delay  {*}$outside -max 320 $vertex_group
set_input_delay  {*}$outside -min 0   $vertex_group

# Constant group: bank register of the ray broadcast in the logic strip, about
# 60 ps clock-to-output and 200 ps of repeated wire.
set_input_delay  {*}$outside -max 260 $constant_group
set_input_delay  {*}$outside -min 0   $constant_group

# Hit outputs: the bank node compares four distances in the next cycle, so the
# tile hands over straight from its output register.
set_output_delay {*}$outside -max 600 $hit_outputs
set_output_delay {*}$outside -min 0   $hit_outputs

# Reset: the top's reset register fans out to all 16 tiles.
set_input_delay  {*}$outside -max 450 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan: the top's scan ports reach the tile over wires and a buffer tree.
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
