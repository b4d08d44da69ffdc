# ==============================================================================
# pdn.tcl
# Power grid from M1 to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M8 and M9 carry the bump current across the block, so each rail takes over
# 35% of both layers. Straps stay under 0.5 um, where the spacing rule is
# 0.04 um. Wider ones need 0.5 to 1 um of space and cannot reach 35%.
# M5 to M7 take under 20% of the tracks in any region, which leaves room for
# the tap bus on M5 and M7 over the SRAM field.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The SRAM pins lie on M4 along one vertical edge of each macro. At an offset
# of 0.3 um the M5 pair stood within 0.4 um of three pin edges (x = 94.10
# and 180.81 um), and every DRC violation that detailed routing left in run
# full3 (132) was there, between pin wires and the grid's M4-M5 vias. At
# 3.86 um each pair stands at least 3.3 um from the pin side of every macro
# edge (pin edges at 0.20, 1.24, 2.30, 2.61, 4.22 and 4.53 um modulo the
# pitch, the pair at 0.56 to 0.87 um from the die edge).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 3.86
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.496 -spacing 0.124 -pitch 1.24 -offset 0.3
add_pdn_stripe -grid core -layer M9 -width 0.496 -spacing 0.124 -pitch 1.24 -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 array breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Both macros bring VDD and VSS out as M4 stripes across their width, which
# the core grid's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
