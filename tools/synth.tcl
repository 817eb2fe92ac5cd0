# ==============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ==============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
    return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set sources  [setting SYNTH_SOURCES]
set sdc      [setting SYNTH_SDC]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count [setting NUM_CORES 8]

# The first library sets the units (ps, fF). Macro views come last.
read_liberty {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Every flop must have a scan twin, so DFFHQx4 (Q output, no SDFH equivalent)
# and the asynchronous set/reset flop are barred along with the platform's list.
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------
set read_args {}
foreach module [setting SYNTH_BLACKBOXES] { lappend read_args -blackbox $module }
read_rtl -top $top {*}$read_args {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the clock_gate wrapper stay, also where the enable is constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# Layout leakage price: SLVT only where timing asks for it
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.3]]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_checks -path_count 20  > $out/paths.rpt
report_estimate               > $out/estimate.rpt
write_netlist $out/netlist.v
