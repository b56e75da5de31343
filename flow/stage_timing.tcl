# one corner and one mode of a built tree, in a session of its own
# With both corners in one session the AXI clock takes the slow latency up to its gate at the fast
# corner too, so each corner is timed alone, as signoff does.
set platform $::env(PLATFORM_DIR)
set corner $::env(VSDB_CORNER)
set mode $::env(VSDB_MODE)
set out $::env(VSDB_TIMING)
file mkdir $out

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ODB)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(VSDB_SPEF)] && $::env(VSDB_SPEF) ne ""} {
  read_spef $::env(VSDB_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# summary
set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"
foreach delay {max min} {
  set count [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]]
  puts $summary "${delay}_failing_endpoints $count"
}
close $summary

# worst endpoints
set worst [open $out/worst.txt w]
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%s %8.1f  %-10s  %s -> %s" $delay [expr {[get_property $path slack]}] \
      [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $worst

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $out/hold_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical.rpt
