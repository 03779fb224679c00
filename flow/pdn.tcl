# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps between the macros, top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps join the M6 straps to M8. They are 0.544 um wide, the widest M7
# width the rules allow below 0.64 um, and take about a tenth of M7's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# M8 and M9 cover about half the area for the 3% drop. Straps of 1.6 um stay
# under the double-cut width of those layers.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V7 cuts are 32 nm squares and the rules want 45 nm between them
# (0.077 um pitch); the default arrays stand 34 nm apart. The M8 to M9 cuts
# get a pitch of their own too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the M5 straps cross each macro and reach its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 2
add_pdn_connect -grid sram -layers {M4 M5}
