# ==============================================================================
# pdn.tcl : tile power grid, M1/M2 rails, M3/M5 straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# The M5 straps are the tile's power pins, which the top's M6 straps cross.
# M3 straps sit between them and tie the thin M2 rails together.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M3 -width 0.090 -spacing 0.126 -pitch 5.400 -offset 2.700
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
