# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid, whose M8 and M9 mesh forms the supply pins of the block
# The straps are sized for the precoders in the east third (about 3 W/mm2,
# 4.8 A/mm2 at 0.63 V). Most of the drop lies in the M8/M9 mesh between the
# 40 um bumps, because M9 is thin. Its straps are at the 2 um width limit
# less margin, and at a 5.4 um pitch, which leaves 1.1 um between the two
# nets. At a 10.8 um pitch, VSS dropped 3.1% beside the south-west SRAM.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Connect the layers
# Vias above M6 get wider cut pitches than pdngen's own, which break the
# V6 and V8 spacing rules of the sign-off deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
