# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7 with signal tracks between, M8 and M9 for power only
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0

# Each M8 and M9 pair is centred on a row or column of the SoC's bumps, which start 10.8 um into the
# core and alternate between VDD and VSS every 21.6 um. Every bump then sits on a crossing of its own
# net's M8 and M9 straps and feeds their vias directly.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 9.8 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 9.8 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 and V7 cuts closer than the deck allows, so their pitch is set. V6 cuts are
# 32 nm and the deck's V6 spacing is 45 nm, while the kit's LEF gives 34 nm; a pitch of 0.34 um
# along M6 and 0.08 um along M7 keeps the array within the deck's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# Default V8 arrays break the wire check in the GDS, so their pitch is set too.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros: their M4 supply bars join the core M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
