# tree and slack figures at both corners, written beside the flow's reports
# Paths from find_timing_paths are gone after its next call, so each result is read at once.
proc cts_report {stage {delays {max min}}} {
  set out [open $::env(REPORTS_DIR)/timing_$stage.rpt w]
  set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]

  foreach corner {slow fast} {
    foreach clock {core_clk axi_clk jtag_tck} {
      set mean [format %.1f [mean_clock_arrival $clock $corner]]
      puts $out "mean_arrival $corner $clock $mean"
      puts "cts $stage: mean register clock arrival $corner $clock $mean ps"
    }
    foreach delay $delays {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set worst [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      set total 0.0
      set count 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
      }
      set line [format "%s %s wns %.1f tns %.1f failing %d worst %s" $delay $corner $worst $total \
        $count $endpoint]
      puts $out $line
      puts "cts $stage: $line"
    }

    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs -sort_by_slack \
      -group_path_count 1] 0]
    set worst [get_property $path slack]
    set count [llength [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs -sort_by_slack \
      -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set line [format "macro_input_hold %s worst %.1f failing %d" $corner $worst $count]
    puts $out $line
    puts "cts $stage: $line"
  }
  close $out

  set log $::env(REPORTS_DIR)/timing_$stage.rpt
  set clocks [get_clocks {core_clk axi_clk jtag_tck}]
  catch {report_clock_skew -setup -clocks $clocks >> $log}
  catch {report_clock_skew -hold -clocks $clocks >> $log}
  foreach corner {slow fast} {
    catch {report_clock_latency -clocks $clocks -scenes $corner >> $log}
    report_checks -path_delay min -scenes $corner -to $macro_inputs -format full_clock_expanded >> $log
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 >> $log
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 >> $log

  # macro clock pins against the registers' mean
  set out [open $log a]
  foreach pin [get_pins -hierarchical {*u_macro/rclk *u_macro/wclk}] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock [dict keys $times] {
      dict for {corner time} [dict get $times $clock] {
        puts $out [format "macro_clock %s %s %s %.1f" [get_full_name $pin] $clock $corner [expr {$time * 1e12}]]
      }
    }
  }
  close $out
}
