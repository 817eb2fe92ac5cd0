# ==============================================================================
# pdn.tcl : top power grid, M8/M9 mesh down to tiles and SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M8 and M9 carry power only and span the die. M6 and M7 are shared with
# signals: M6 straps take about 15% of the east-west tracks over the spine,
# M7 about 20% of the north-south ones. M5 straps feed the top's own rows.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.384 -pitch 4.32  -offset 1.000
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.40  -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 2.000

# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# The tile's power pins are its M5 straps, which the M6 straps cross. Each
# tile draws about 27 mA, and with the core's M6 straps at 4.32 um the top's
# drop at the tiles read 2.03 % on VDD and 2.10 % on VSS (top_signoff_01).
# Over the tiles, which replace the core's M6 straps with their own, the
# pairs stand 2.88 um apart, a third of the M6 tracks. Over the spine M6
# keeps its east-west tracks for signals.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells triangle_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.384 -pitch 2.88 -offset 1.000
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# The SRAM's supply pins are M4 bars across its width. M5 straps over it join
# them to the M6 straps; the first and last stay 1.5 um inside its edges.
# The rows stop 1 um above and below the SRAM, so with a halo of 1 um there
# the core's M5 straps ended 0.5 um past the first rail, which then had no
# via over the SRAM's 35 um span: the VSS rail above each SRAM and the VDD
# rail below it were fed from the SRAM's sides alone (14.1 mV of drop at
# bank 0's high SRAM). A halo of 0.5 um there lets the straps reach them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 5.00 -offset 1.500
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
