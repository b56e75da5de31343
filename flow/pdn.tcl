source [file join [file dirname [info script]] bumps.tcl]

# drop budget
# Full load is 29.5 mW of macros and about 15 mW of cells at the typical 0.7 V, and the limit is
# 2.4% per rail. On the first placed trial the estimate read about 1.6 times this sheet model
# (bumps near the edge, single-cut via stacks), so the grid is sized for a third of the limit.
# Currents are taken at twice the mean density, as under the macro rows.
set supply 0.70
set load 0.0445
set budget [dict create bumps 0.0045 M7 0.001 M6 0.001 M5 0.001 rails 0.0005]
set sheet [dict create M1 1.27 M2 0.83 M5 0.46 M6 0.38 M7 0.40 M8 0.34 M9 0.40]
# strap widths the kit's width tables allow, narrowest first
set widths [dict create M5 {0.12 0.216 0.312 0.408 0.504} M6 {0.288 0.416 0.544} \
  M7 {0.288 0.416 0.544}]

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $bump_dbu / $bump_dbu}]
set density [expr {2.0 * $load / $supply / $core_area}]

# M8 and M9 spread each bump's current over the cells it serves. For a pad of radius a feeding a
# disc of radius b, the drop is I R (2 ln(b/a) - 1) / (4 pi), with R the straps' sheet resistance
# divided by their coverage. The rail with fewer bumps sets the coverage.
set bump_count [dict create VDD 0 VSS 0]
foreach bump $bumps {
  dict incr bump_count [lindex $bump 0]
}
set fewest [tcl::mathfunc::min {*}[dict values $bump_count]]
set bump_current [expr {$load / $supply / $fewest}]
set served [expr {sqrt($core_area / $fewest / acos(-1))}]
set spread [expr {2.0 * log($served / ($bump_pad / 2.0)) - 1.0}]
set coverage [expr {$bump_current * [dict get $sheet M9] * $spread \
  / (4.0 * acos(-1) * [dict get $budget bumps] * $supply)}]
set top_width 1.6
set top_pitch [expr {floor($top_width / $coverage / 0.08) * 0.08}]

# Below M8, a strap of pitch p fed every f um by the layer above drops J p R f^2 / (8 w).
proc strap_width {layer pitch feed} {
  upvar density density sheet sheet budget budget supply supply widths widths
  set needed [expr {$density * $pitch * [dict get $sheet $layer] * $feed * $feed \
    / (8.0 * [dict get $budget $layer] * $supply)}]
  foreach width [dict get $widths $layer] {
    if {$width >= $needed} {
      return $width
    }
  }
  error [format "%s straps need %.3f um every %.1f um, wider than the table allows" $layer $needed $pitch]
}
set m7_pitch 5.4
set m6_pitch 5.4
set m5_pitch 5.4
set m7_width [strap_width M7 $m7_pitch $top_pitch]
set m6_width [strap_width M6 $m6_pitch $m7_pitch]
set m5_width [strap_width M5 $m5_pitch $m6_pitch]

# M1 and M2 rails in parallel, fed by every M5 strap
set rail_ohm_per_um [expr {1.0 / (0.018 / [dict get $sheet M1] + 0.018 / [dict get $sheet M2])}]
set rail_drop [expr {$density * 0.54 * $rail_ohm_per_um * $m5_pitch * $m5_pitch / 8.0 / $supply}]
if {$rail_drop > [dict get $budget rails]} {
  error [format "rails drop %.3f%% between M5 straps, over their budget" [expr {100 * $rail_drop}]]
}
puts [format "grid: %d VDD and %d VSS bumps, M8 and M9 %.2f um every %.2f um, M7 %.3f every %.1f, \
M6 %.3f every %.1f, M5 %.3f every %.1f, rails %.3f%%" [dict get $bump_count VDD] \
  [dict get $bump_count VSS] $top_width $top_pitch $m7_width $m7_pitch $m6_width $m6_pitch \
  $m5_width $m5_pitch [expr {100 * $rail_drop}]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the kit's cut spacing, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The macros' supply pins are M4 bars across their width. Denser M5 straps over each macro take
# its current up to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeregfile_64x64 fakeregfile_32x46}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
