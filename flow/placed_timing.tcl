# slow corner, ideal clocks, functional constraints as committed
set platform $::env(PLATFORM_DIR)
set results $::env(VSDB_RESULTS)
set out $::env(VSDB_TIMING)
file mkdir $out

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $results/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# summary
set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $summary

# worst endpoints
set worst [open $out/worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%8.1f  %-10s  %s -> %s" [expr {[get_property $path slack]}] \
    [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $worst

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical.rpt
