# Macro clock pins in the hold ECO's SS round
# A macro port whose inputs miss setup while its clock pin arrives well before the register mean
# gets delay buffers between its clock gate and the pin. The specification places every macro
# clock pin at or before the mean clock arrival of the core_clk registers (doc/spec.rst, Clock
# tree), and on route-02 the read clocks of u_data2 and u_data3 arrived 62 ps before it while their
# read addresses missed setup by 40.7 ps. Only the SS corner is loaded here, and at FF the same
# pins had less room before the mean (route-02, u_data3: 60.3 ps at SS, 33.5 ps at FF, 56%), and
# the clock path's delays at FF are about 0.6 of those at SS, so a buffer stays only while the pin
# uses at most 60% of its room at SS and stays 5 ps before the mean, the
# paths the port launches keep 10 ps of setup slack and its inputs 20 ps of hold slack at this
# corner; the first buffer that breaks one of these is taken out again.
#
# A macro clock pin that arrives after the register mean, or within 3 ps of it, gets the kit's
# strongest clock gate in place of its own (route-02: u_data5's clocks 1.1 ps after the mean at SS
# and FF, ICGx5; ICGx8DC brings them 11.7 ps earlier at SS).
# The new buffers' nets have no parasitics until the routing round extracts them again; each
# clock gate stands next to its macro pin (route-02: 0.4 fF of wire to a 25 fF pin), so the buffers
# go at the gate and their nets stay as short.

set eco_clock_cell BUFx12_ASAP7_75t_L
set eco_clock_count 0

# mean late arrival of the rising edge at the register clock pins of a clock, macros left out,
# as checks/clock_skew.tcl measures it
proc eco_register_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "eco: no register clock pin of $clock_name"
  }
  return [expr {$sum / $count}]
}

# worst slack of the paths through a set of pins, or a large number without a path
proc eco_worst {delay pins} {
  if {[llength $pins] == 0} {
    return 1e9
  }
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# one buffer between the net of a pin and the pin, placed at the net's driver, the clock gate or
# the buffer before it; detailed placement legalizes it later. Returns the new instance.
proc eco_insert_clock_buffer {pin_name} {
  global eco_clock_cell eco_clock_count
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  incr eco_clock_count
  set buffer [insert_buffer -load_pins $pin -buffer_cell $eco_clock_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_delay_$eco_clock_count -net_name eco_clock_delay_net_$eco_clock_count]
  return [get_full_name $buffer]
}

# takes one inserted buffer out again
proc eco_remove_clock_buffer {buffer} {
  remove_buffers [get_cells $buffer]
}

# A port is taken up when its inputs' setup slack is under trigger, and buffers go on while it is
# under target (after routing: 0 and 5 ps; before detailed routing, where the routed wires of the
# read-address paths cost route-02 about 37 ps against global route, more).
proc eco_macro_clocks {{trigger 0} {target 5}} {
  set block [ord::get_db_block]
  set mean [eco_register_mean core_clk]
  puts [format "eco: core_clk register mean %.1f ps" $mean]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {clock inputs outputs} {
      rclk {raddr_in* ren_in} {rdata_out*}
      wclk {waddr_in* wdata_in* wmask_in* wen_in} {}
    } {
      set pin_name $name/$clock
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set in_pins [get_pins -quiet [lmap pattern $inputs {string cat $name / $pattern}]]
      set out_pins [get_pins -quiet [lmap pattern $outputs {string cat $name / $pattern}]]
      set setup_in [eco_worst max $in_pins]
      if {$setup_in >= $trigger} continue
      set start [get_property $pin arrival_max_rise]
      set latest [expr {min($start + 0.6 * ($mean - $start), $mean - 5)}]
      puts [format "eco: %s setup %.1f ps at its inputs, clock %.1f ps, at most %.1f ps" \
        $pin_name $setup_in $start $latest]
      for {set count 0} {$count < 4 && $setup_in < $target} {incr count} {
        set buffer [eco_insert_clock_buffer $pin_name]
        set arrival [get_property $pin arrival_max_rise]
        set setup_in [eco_worst max $in_pins]
        set setup_out [eco_worst max $out_pins]
        set hold_in [eco_worst min $in_pins]
        puts [format "eco: %s +%s: clock %.1f ps, inputs setup %.1f hold %.1f, outputs setup %.1f" \
          $pin_name $buffer $arrival $setup_in $hold_in $setup_out]
        if {$arrival > $latest || $setup_out < 10 || $hold_in < 20} {
          eco_remove_clock_buffer $buffer
          puts "eco: $pin_name: $buffer taken out again"
          break
        }
        incr added
      }
    }
  }
  puts "eco: $added delay buffers on macro clock pins"
}

set eco_clock_gate ICGx8DC_ASAP7_75t_L

proc eco_late_macro_clocks {} {
  global eco_clock_gate
  set block [ord::get_db_block]
  set mean [eco_register_mean core_clk]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach clock {rclk wclk} {
      set pin [get_pins -quiet [$inst getName]/$clock]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $mean - 3} continue
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set gate [get_cells -of_objects $driver]
      if {![string match ICG* [get_property $gate ref_name]]} {
        error "eco: [get_full_name $pin] arrives [format %.1f [expr {$arrival - $mean}]] ps after the register mean and is not driven by a clock gate"
      }
      if {[get_property $gate ref_name] eq $eco_clock_gate} continue
      replace_cell $gate [lindex [get_lib_cells */$eco_clock_gate] 0]
      incr swapped
      puts [format "eco: %s %.1f ps against the register mean, its gate %s now %s, %.1f ps" \
        [get_full_name $pin] [expr {$arrival - $mean}] [get_full_name $gate] $eco_clock_gate \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
  puts "eco: $swapped macro clock gates sized up"
}
