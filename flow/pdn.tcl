# ----------------------------------------------------------------------
# pdn.tcl  Power grid from rails to M9 over the L
# ----------------------------------------------------------------------

set input_db $::env(PNR_DIR)/1_3_pins.odb
source flow/setup.tcl

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The chip grid reaches the block on M9, so the supply pins are there.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(GRID_M7_PITCH)  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.600 -pitch $::env(GRID_TOP_PITCH) -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.600 -pitch $::env(GRID_TOP_PITCH) -offset 1.6

# pdngen's default via arrays above M6 break the cut spacing rules, so
# the upper connections get their own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAMs' supply straps are on M4 across the macro. The core grid's
# M5 straps cross them and take a via at each crossing.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(PNR_DIR)/1_4_pdn.odb
write_def $::env(PNR_DIR)/1_4_pdn.def
