# ==============================================================================
# curve_intersector.func.sdc : top constraints, functional mode (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 909  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a single (typical) view, so its own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Functional mode holds both at 0. The layout flow sets FLOW_SCAN_FREE and
# leaves them free, so that shift paths get hold repair from the same file.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # Scan shift and test mode are off in functional mode.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Both switch only under the shift clock, eleven times slower, so in the
    # flow their setup gets that period and repair spends nothing on them.
    # Into the APB domain the crossing's bound would win over the multicycle
    # path, so a bound of one shift period stands there.
    set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Compute clock ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]

set job_in  [get_ports {job_valid job_data*}]
set fill_in [get_ports {fill_valid fill_addr* fill_data*}]
set res_out [get_ports {res_valid res_data*}]

# Job port: the traversal unit sits across the L1 with no flop between.
set_input_delay  {*}$on_clk -max 590 $job_in
set_input_delay  {*}$on_clk -min 0   $job_in
set_output_delay {*}$on_clk -max 590 [get_ports job_ready]
set_output_delay {*}$on_clk -min 0   [get_ports job_ready]

# Fill port
set_input_delay  {*}$on_clk -max 410 $fill_in
set_input_delay  {*}$on_clk -min 0   $fill_in
set_output_delay {*}$on_clk -max 410 [get_ports fill_ready]
set_output_delay {*}$on_clk -min 0   [get_ports fill_ready]

# Result port
set_input_delay  {*}$on_clk -max 455 [get_ports res_ready]
set_input_delay  {*}$on_clk -min 0   [get_ports res_ready]
set_output_delay {*}$on_clk -max 455 $res_out
set_output_delay {*}$on_clk -min 0   $res_out

# ------------------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------------------
set on_pclk [at_mean_arrival pclk]

set_input_delay  {*}$on_pclk -max 2000 [get_ports apb_* -filter "direction == input"]
set_input_delay  {*}$on_pclk -min 0    [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$on_pclk -max 2000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$on_pclk -min 0    [get_ports apb_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 70 shift on clk and chain 71 on pclk. In functional mode the
# chains carry no data, so the tester takes a token 50 ps of the cycle and
# the wires between the tiles and the south pins get the rest.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$on_clk  -max 300 [get_ports {scan_en test_mode}]
set_input_delay  {*}$on_clk  -min 0   [get_ports {scan_en test_mode}]
set_input_delay  {*}$on_clk  -max 50 $clk_scan_in
set_input_delay  {*}$on_clk  -min 0  $clk_scan_in
set_output_delay {*}$on_clk  -max 50 $clk_scan_out
set_output_delay {*}$on_clk  -min 0  $clk_scan_out
set_input_delay  {*}$on_pclk -max 50 [get_ports {scan_in[71]}]
set_input_delay  {*}$on_pclk -min 0  [get_ports {scan_in[71]}]
set_output_delay {*}$on_pclk -max 50 [get_ports {scan_out[71]}]
set_output_delay {*}$on_pclk -min 0  [get_ports {scan_out[71]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and presetn are raw, asynchronous to their clocks, and reach only the
# first stage of reset_sync. The bound keeps the wire from the south pins to
# the synchronizer within one compute cycle, and the stage needs no hold.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# Raw compute reset into u_reset_sync, asynchronous to clk.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Raw APB reset into u_apb_reset_sync, asynchronous to pclk.
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------
# clk and pclk are asynchronous. Levels cross through sync_bit and counter
# values through a request and acknowledge handshake, which holds the value
# steady for at least two cycles of the receiving clock before it is read.

# pclk to clk: CTRL.STALL and the counter request into sync_bit. Bounded to
# one clk period, so that a change arrives whole before the second stage.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk: the status levels, the acknowledge and the held counter value.
# Bounded to one clk period, well inside the handshake's two pclk cycles.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
