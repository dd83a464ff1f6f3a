# Partition power grid

source [file join [file dirname [info script]] common.tcl]
stage_start pdn
read_stage 2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
#
# ASAP7 rails are M1, and M2 rails over them carry the vias up to the M5
# straps. M6 straps cross the M5 straps and are the partition's supply pins,
# which the top joins from M7. They run over the SRAM row as well, since with
# M5 alone the cells between the SRAMs dropped 7% of the supply. The
# pass-through bus takes the M6 tracks between them. The top draws its own
# M6 straps across the channels at the same heights, and its north strip
# takes one pair on the same pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
#
# The SRAM's supply pins are M4 rails, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the grid
check_supplies

write_stage 3_pdn.odb
stage_end
