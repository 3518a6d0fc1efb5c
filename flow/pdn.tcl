# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Top mesh at the largest width that M8 and M9 allow. The M9 pitch of 7.2 um
# puts a strap of the right net under every supply point of the 43.2 um
# pattern, so keep it a divisor of 43.2 if it changes.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Widen the V6 and V8 cut pitch, where the default via arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# FIFO register files
# Each draws about 14 mA through 18 M4 pins on each rail, so they get their
# own dense straps from M5 to M7 in place of the core straps over them
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid fifos -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifos -layers {M7 M8}

# Join the other macros' M4 supply pins to the M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
