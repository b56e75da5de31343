# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Most of the drop is the spread from the bumps over M8 and M9, which carry no signals, so they are
# covered almost whole. The straps stay under 0.5 um wide, where the kit allows 0.04 um between
# them; wider ones would need 0.5 to 1.0 um of space on these long runs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# At an offset of 1.0 um, each rail has an M5 strap within 3.8 um of both core edges, which
# keeps the drop on the rails of the drain cells along the east edge down.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
# With the narrow M8 straps, the step from M7 up to M8 sets the drop under the macro rows: M7 every
# 2.7 um per rail read 2.30% on VSS at placement, every 1.8 um 2.17%.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.612 -pitch 1.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 1.0
# One V1 cut every 0.54 um joins the M1 and M2 rails; a row's cells draw well under a microampere
# per um of rail, so the M1 between cuts adds no drop worth the name. A full array (one cut every
# 36 nm, 1.65 million cuts) made up most of the fixed shapes that the detailed router loads into
# each of its workers, for no gain in drop (runs/route-04.rst).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the kit's cut spacing, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The macros' supply pins are M4 bars across their width, and each line macro draws about 7 mW at
# full load. M5 straps every 1.08 um per rail take the bars up to M6 straps every 2.7 um, which
# the core grid's M7 joins. The extra M6 straps stay over the macros, where few signals use M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeregfile_64x64 fakeregfile_32x46}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
