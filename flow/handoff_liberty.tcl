# timing views of one corner from the final database
# Each corner is written in a session of its own: with several loaded, every view gets the slow
# clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VSDB_CORNER)
set out $::env(VSDB_HANDOFF)
set work $out/work
file mkdir $work

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The hand-off constraints have no driving cell, whose delay write_timing_model would count into
# every arc, and ports take the driver's transition instead.
set constraints $out/vsdb_func_$corner.sdc
source $constraints
set handle [open $constraints]
set text [read $handle]
close $handle
if {![regexp {\nset_timing_derate -early ([0-9.]+) -cell_delay\n} $text -> early_derate] ||
    ![regexp {\nset_timing_derate -late ([0-9.]+) -cell_delay\n} $text -> late_derate]} {
  error "$constraints has no cell derates"
}

# write_timing_model writes arcs only for clocks on ports, and none for a clock generated inside.
# Without axi_clk, core_clk reaches the AXI registers through their gate, so their arcs are
# related to core_clk with the gate's latency in them.
delete_generated_clock [get_clocks axi_clk]
read_spef $::env(VSDB_SPEF)

# derates
# write_timing_model leaves every derate out. A setup or hold arc mixes a late data path with an
# early clock path, so each input's checks get the difference that the block's derates make to
# its worst slack on the flat layout. A clock-to-output arc is late or early as a whole and takes
# the chip's cell derate. Its table is corrected along the load so that the Liberty view with the
# block's own derate gives the flat arrival at two loads: the latest in the max view and the
# earliest in the min view, which OpenSTA reads with read_liberty -min.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc arrival {port transition side} {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    lappend found [sta::time_sta_ui [[$paths next] arrival]]
  }
  $paths finish
  return [expr {[llength $found] ? [tcl::mathfunc::$side {*}$found] : ""}]
}

proc port_timing {clock_ports} {
  set timing {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    dict set timing [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach port [all_outputs] {
    dict set timing [get_full_name $port] [list [arrival $port rise max] [arrival $port fall max] \
      [arrival $port rise min] [arrival $port fall min]]
  }
  return $timing
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set derated [port_timing $clock_ports]

# outputs again at a far load, so that the tables follow the load as the layout does
if {![regexp {\nset_load ([0-9.]+) \[all_outputs\]\n} $text -> near_load]} {
  error "$constraints sets no output load"
}
set far_load 40
set_load $far_load [all_outputs]
read_spef $::env(VSDB_SPEF)
set derated_far [port_timing $clock_ports]
set_load $near_load [all_outputs]
read_spef $::env(VSDB_SPEF)
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
foreach type {-cell_delay -cell_check} {
  set_timing_derate -early 1.0 $type $macro_cells
  set_timing_derate -late 1.0 $type $macro_cells
}

set offsets {max {} min {}}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach type {setup_rising hold_rising} value [dict get $derated $name] \
      reference [list [get_property $port slack_max] [get_property $port slack_min]] {
    if {[finite $value] && [finite $reference]} {
      dict set offsets max $name $type [expr {$reference - $value}]
      dict set offsets min $name $type [expr {$reference - $value}]
    }
  }
}

# The model is written after the flat timing is taken, because the outputs are timed differently
# after write_timing_model.
write_timing_model -library_name vsdb_$corner $work/vsdb_$corner.lib
set handle [open $work/vsdb_$corner.lib]
set model [read $handle]
close $handle

# one view with the offsets of one side, supplies as pg pins and the outline as the area
# An offset is a constant, or {a b c} for a + b (load - c) along a table's load index.
proc write_view {model offsets name path} {
  global die dbu
  set lines {}
  set pin ""
  set offset ""
  set loads {}
  foreach line [split $model \n] {
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set offset ""
    } elseif {[regexp {timing_type : (setup_rising|hold_rising);} $line -> type]
              || [regexp {^\s*(cell_rise|cell_fall)\(} $line -> type]} {
      set offset [expr {[dict exists $offsets $pin $type] ? [dict get $offsets $pin $type] : ""}]
    } elseif {[regexp {timing_type : |_transition\(} $line]} {
      set offset ""
    } elseif {[regexp {^\s*index_1\("([-0-9., ]+)"\);$} $line -> values]} {
      set loads [lmap value [split $values ,] {string trim $value}]
    } elseif {$offset ne "" && [regexp {^(\s*values\(")([-0-9., ]+)("\);)$} $line -> head values tail]} {
      set values [lmap value [split $values ,] {string trim $value}]
      if {[llength $offset] == 3} {
        lassign $offset constant slope reference
        set values [lmap value $values load $loads {
          format %.5f [expr {$value + $constant + $slope * ($load - $reference)}]
        }]
      } else {
        set values [lmap value $values {format %.5f [expr {$value + $offset}]}]
      }
      set line "$head[join $values ,]$tail"
    }
    lappend lines $line
  }
  set model [join $lines \n]

  regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage
  set model [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model \
    "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {![regsub $pattern $model \
        "\n\\1pg_pin(\"$supply\") \{\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1\}" model]} {
      error "no supply pin $supply in the timing model"
    }
  }
  set area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
  if {![regsub {\n(\s*)area : [0-9.]+\s*\n} $model "\n\\1area : $area;\n" model]} {
    error "no area in the timing model"
  }
  set handle [open $path w]
  puts -nonewline $handle $model
  close $handle
}

write_view $model [dict get $offsets max] vsdb_$corner $out/vsdb_$corner.lib
write_view $model [dict get $offsets min] vsdb_${corner}_min $out/vsdb_${corner}_min.lib

# outputs of the Liberty view, in OpenSTA with the same constraints
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $index + 1) : $index + 1}]
    dict set buses $bus [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
set declarations {}
foreach {name entry} $buses {
  lassign $entry direction width
  lappend declarations "  $direction[expr {$width ? " \[[expr {$width - 1}]:0\]" : ""}] $name;"
}
set names [dict keys $buses]
set handle [open $work/vsdb_view_$corner.v w]
puts $handle "module vsdb_view ([join $names {, }]);\n[join $declarations \n]"
puts $handle "  vsdb u_vsdb ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);\nendmodule"
close $handle

set handle [open $work/vsdb_view_$corner.tcl w]
puts $handle "read_liberty -max $out/vsdb_$corner.lib"
puts $handle "read_liberty -min $out/vsdb_${corner}_min.lib"
puts $handle "read_verilog $work/vsdb_view_$corner.v"
puts $handle "link_design vsdb_view"
puts $handle "source $constraints"
puts $handle {
  proc output_arrivals {tag} {
    report_worst_slack -max
    report_worst_slack -min
    foreach port [all_outputs] {
      set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
      foreach transition {rise fall} {
        foreach side {max min} {
          set found {}
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            lappend found [sta::time_sta_ui [[$paths next] arrival]]
          }
          $paths finish
          if {[llength $found]} {
            puts "$tag [get_full_name $port] $transition $side [tcl::mathfunc::$side {*}$found]"
          }
        }
      }
    }
  }
  output_arrivals NEAR
}
puts $handle "set_load $far_load \[all_outputs\]"
puts $handle "output_arrivals FAR"
close $handle
set view [exec sta -no_init -exit $work/vsdb_view_$corner.tcl 2>@1]

# The load index counts the pin's own capacitance, the model's share of the port wire.
set pin_loads {}
foreach {match name load} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $model] {
  dict set pin_loads $name $load
}
set far {}
foreach {match name transition side value} [regexp -all -inline -line {^FAR (\S+) (rise|fall) (max|min) (\S+)$} $view] {
  dict set far $name $transition $side $value
}
set shifted 0
foreach {match name transition side value} [regexp -all -inline -line {^NEAR (\S+) (rise|fall) (max|min) (\S+)$} $view] {
  set index [expr {($side eq "min") * 2 + ($transition eq "fall")}]
  set flat [lindex [dict get $derated $name] $index]
  set flat_far [lindex [dict get $derated_far $name] $index]
  if {![finite $flat] || ![finite $value] || ![finite $flat_far] || ![dict exists $far $name $transition $side]} continue
  set derate [expr {$side eq "max" ? $late_derate : $early_derate}]
  set near_error [expr {($flat - $value) / $derate}]
  set far_error [expr {($flat_far - [dict get $far $name $transition $side]) / $derate}]
  set pin_load [expr {[dict exists $pin_loads $name] ? [dict get $pin_loads $name] : 0.0}]
  dict set offsets $side $name cell_$transition [list $near_error \
    [expr {($far_error - $near_error) / ($far_load - $near_load)}] [expr {$near_load + $pin_load}]]
  incr shifted
}
if {!$shifted} {
  error "the Liberty view gave no output arrivals:\n$view"
}
write_view $model [dict get $offsets max] vsdb_$corner $out/vsdb_$corner.lib
write_view $model [dict get $offsets min] vsdb_${corner}_min $out/vsdb_${corner}_min.lib
puts "derates in the checks of [dict size [dict get $offsets max]] ports, $shifted output arcs shifted"
