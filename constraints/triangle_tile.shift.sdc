# ==============================================================================
# triangle_tile.shift.sdc : tile constraints, scan shift mode (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode: every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set vertex_group   [get_ports {tri_valid tri_p0* tri_p1* tri_p2* ray_kz* ray_swap}]
set constant_group [get_ports {ray_org_* ray_shear_* ray_scale* ray_tmin* ray_tmax*}]
set hit_outputs    [get_ports {hit_*}]

# Functional ports keep their functional budgets.
set_input_delay  {*}$outside -max 320 $vertex_group
set_input_delay  {*}$outside -min 0   $vertex_group
set_input_delay  {*}$outside -max 260 $constant_group
set_input_delay  {*}$outside -min 0   $constant_group
set_output_delay {*}$outside -max 600 $hit_outputs
set_output_delay {*}$outside -min 0   $hit_outputs
set_input_delay  {*}$outside -max 450 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains: the top's scan ports are wired straight to the tile.
set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
