set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set work $root/build/checks/clock_skew
set clocks {core_clk axi_clk jtag_tck}
set corners {slow SS fast FF}
file mkdir $work

# inputs
# The routed database and its SPEF are the default. Another database is timed with SPEF only when
# CLOCK_SKEW_SPEF names one, and with placement estimates otherwise.
set results $root/build/flow/results/asap7/vsdb/base
if {[info exists ::env(CLOCK_SKEW_ODB)] && $::env(CLOCK_SKEW_ODB) ne ""} {
  set odb [file normalize $::env(CLOCK_SKEW_ODB)]
  set spef ""
} else {
  set odb $results/6_final.odb
  set spef $results/6_final.spef
}
if {[info exists ::env(CLOCK_SKEW_SPEF)] && $::env(CLOCK_SKEW_SPEF) ne ""} {
  set spef [file normalize $::env(CLOCK_SKEW_SPEF)]
}

if {[info exists ::env(CLOCK_SKEW_CORNER)]} {
  # one corner in a session of its own
  set corner $::env(CLOCK_SKEW_CORNER)
  set tag [dict get $corners $corner]
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
  }

  foreach vt {LVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $tag]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $root/constraints/func.sdc
  # test_mode is left free, since func holds it at 0, which closes the gates of the capture
  # observation flops, and OpenSTA passes no edge through a gate whose enable is held at 1.
  unset_case_analysis [get_ports test_mode]

  if {$spef ne ""} {
    read_spef $spef
    set parasitics spef
  } else {
    source $platform/setRC.tcl
    # The clock-tree stage sizes and times the tree with M5 wires, so the estimate does too.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics estimate
  }

  # buffers and inverters between a pin and its clock's root, through clock gates
  proc tree_levels {pin} {
    global levels_of
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set name [get_full_name $net]
    if {[info exists levels_of($name)]} {
      return $levels_of($name)
    }
    set levels_of($name) 0
    set levels 0
    foreach port [get_ports -quiet -of_objects $net] {
      set ::tree_drivers([get_full_name $port]) 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set ::tree_drivers([get_full_name $driver]) 1
      set cell [get_cells -of_objects $driver]
      set lib [get_property $cell liberty_cell]
      set buffer [expr {[get_property $lib is_buffer] || [get_property $lib is_inverter]}]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {$buffer || [get_property $input is_clock]} {
          set levels [expr {max($levels, [tree_levels $input] + $buffer)}]
        }
      }
    }
    set levels_of($name) $levels
    return $levels
  }

  # sinks
  set macro_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend sinks registers $pin
    }
  }
  foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          lappend sinks macros $pin
        }
      }
    }
  }

  # late arrival of the rising edge at every sink
  set pins [open $work/${tag}_pins.txt w]
  set found {}
  set unclocked 0
  set shared 0
  set unmeasured 0
  foreach {kind pin} $sinks {
    set name [get_full_name $pin]
    set reached [get_property $pin clocks]
    if {[llength $reached] == 0} {
      incr unclocked
      puts $pins [list $name $kind none]
      continue
    }
    if {[llength $reached] > 1} {
      incr shared
      puts $pins [list $name $kind [lmap clock $reached {get_name $clock}]]
      continue
    }
    set clock [lindex $reached 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unmeasured
      puts $pins [list $name $kind [get_name $clock] $arrival]
      continue
    }
    set time [expr {$arrival - [sta::time_sta_ui [$clock time rise]]}]
    set levels [tree_levels $pin]
    dict lappend found [list [get_name $clock] $kind] [list $time $levels $name]
    puts $pins [list $name $kind [get_name $clock] [format %.1f $time] $levels]
  }
  close $pins

  # clock nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set reports 0
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr reports
    } elseif {[string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
  set bare 0
  foreach driver [array names ::tree_drivers] {
    if {[dict exists $unannotated $driver]} {
      incr bare
    }
  }

  set out [open $work/$tag.txt w]
  puts $out [list parasitics $parasitics]
  if {$reports == 2} {
    puts $out [list unannotated $bare]
  }
  puts $out [list sinks [expr {[llength $sinks] / 2}] unclocked $unclocked shared $shared unmeasured $unmeasured]
  foreach clock [all_clocks] {
    puts $out [list clock [get_name $clock] [$clock is_propagated]]
  }
  dict for {key entries} $found {
    set times [lmap entry $entries {lindex $entry 0}]
    set levels [lmap entry $entries {lindex $entry 1}]
    set ordered [lsort -real -index 0 $entries]
    puts $out [list figure {*}$key [llength $entries] \
      [format %.1f [tcl::mathfunc::min {*}$times]] \
      [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
      [format %.1f [tcl::mathfunc::max {*}$times]] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
      [lindex $ordered 0 2] [lindex $ordered end 2]]
  }
  puts $out end
  close $out
  exit
}

# limits from the specification
set problems {}
set limits {}
set spec_file $root/doc/spec.rst
if {[info exists ::env(CLOCK_SKEW_SPEC)] && $::env(CLOCK_SKEW_SPEC) ne ""} {
  set spec_file [file normalize $::env(CLOCK_SKEW_SPEC)]
}
set lines {}
if {[file exists $spec_file]} {
  set spec [open $spec_file]
  set lines [split [read $spec] \n]
  close $spec
}
set start [lsearch -exact $lines "Skew and insertion delay"]
if {$start < 0} {
  lappend problems "$spec_file has no section Skew and insertion delay"
} else {
  set rules 0
  foreach line [lrange $lines $start+2 end] {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
      incr rules
      if {$rules == 3} break
      continue
    }
    if {$rules != 2 || [string trim $line] eq ""} continue
    if {[regexp {^(\S+)\s+(\d+(?:\.\d+)?) ps\s+(-?\d+(?:\.\d+)?) ps\s*$} $line -> clock skew late]} {
      dict set limits $clock [list $skew $late]
    } else {
      lappend problems "unparsed limit row in $spec_file: $line"
    }
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock]} {
      lappend problems "$spec_file has no limit for $clock"
    }
  }
}

# one session a corner
# With both corners loaded, a generated clock takes the slow latency up to its source at the fast
# corner too, so each corner is timed alone.
foreach {corner tag} $corners {
  file delete $work/$tag.txt $work/${tag}_pins.txt $work/$tag.log
}
if {![file exists $odb]} {
  lappend problems "no database $odb"
} elseif {$spef ne "" && ![file exists $spef]} {
  lappend problems "no SPEF $spef"
} else {
  set running {}
  foreach {corner tag} $corners {
    set ::env(CLOCK_SKEW_CORNER) $corner
    dict set running $tag [open "|timeout 1800 openroad -no_init -threads 2 -exit $script >& $work/$tag.log" w]
  }
  unset ::env(CLOCK_SKEW_CORNER)
  dict for {tag channel} $running {
    if {[catch {close $channel} message]} {
      lappend problems "$tag session failed ($work/$tag.log): [lindex [split $message \n] 0]"
    }
  }
}

# figures
set rows {}
set notes {}
set measured {}
set number {^-?\d+(\.\d+)?$}
foreach {corner tag} $corners {
  if {![file exists $work/$tag.txt]} {
    lappend problems "$tag gave no figures"
    continue
  }
  lappend measured $tag
  dict set notes $tag {}
  set file [open $work/$tag.txt]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    lappend problems "$tag figures end early"
  }
  foreach line [lrange $lines 0 end-1] {
    if {![string is list $line]} {
      lappend problems "unparsed $tag figure: $line"
    } elseif {[llength $line] == 2 && [lindex $line 0] eq "parasitics"} {
      dict set notes $tag parasitics [lindex $line 1]
    } elseif {[llength $line] == 2 && [lindex $line 0] eq "unannotated" && [regexp {^\d+$} [lindex $line 1]]} {
      dict set notes $tag unannotated [lindex $line 1]
      if {[lindex $line 1]} {
        lappend problems "$tag: [lindex $line 1] clock nets have no parasitics"
      }
    } elseif {[llength $line] == 8 && [lindex $line 0] eq "sinks"} {
      lassign $line -> count -> unclocked -> shared -> unmeasured
      if {$unclocked} {
        lappend problems "$tag: $unclocked register or macro clock pins reached by no clock"
      }
      if {$shared} {
        lappend problems "$tag: $shared register or macro clock pins reached by more than one clock"
      }
      if {$unmeasured} {
        lappend problems "$tag: $unmeasured register or macro clock pins without a clock arrival"
      }
    } elseif {[llength $line] == 3 && [lindex $line 0] eq "clock"} {
      if {![lindex $line 2]} {
        lappend problems "$tag: [lindex $line 1] is not propagated"
      }
    } elseif {[llength $line] == 11 && [lindex $line 0] eq "figure" && [regexp {^\d+$} [lindex $line 3]]
      && [regexp $number [lindex $line 4]] && [regexp $number [lindex $line 5]]
      && [regexp $number [lindex $line 6]] && [regexp {^\d+$} [lindex $line 7]]
      && [regexp {^\d+$} [lindex $line 8]]} {
      lassign $line -> clock kind count min mean max fewest most earliest latest
      dict set rows $tag $clock $kind [list $count $min $mean $max $fewest $most $earliest $latest]
    } else {
      lappend problems "unparsed $tag figure: $line"
    }
  }
}

# rules
dict for {tag note} $notes {
  if {![dict exists $note unannotated]} {
    lappend problems "$tag gave no parasitic annotation count"
  }
  set expected [expr {$spef ne "" ? "spef" : "estimate"}]
  if {![dict exists $note parasitics] || [dict get $note parasitics] ne $expected} {
    lappend problems "$tag session did not use the expected parasitics ($expected)"
  }
}
set table {}
set worst {}
foreach tag $measured {
  foreach clock $clocks {
    if {![dict exists $rows $tag $clock registers]} {
      lappend problems "$tag: $clock reaches no register"
      continue
    }
    lassign [dict get $rows $tag $clock registers] count min mean max fewest most earliest latest
    set skew [expr {$max - $min}]
    set result ok
    if {$most == 0} {
      set result FAIL
      lappend problems "$tag: $clock has no tree built (no buffer or inverter above any register)"
    }
    if {[dict exists $limits $clock]} {
      set limit [lindex [dict get $limits $clock] 0]
      set rule [format "skew <= %s" $limit]
      if {$skew > $limit} {
        set result FAIL
        lappend problems [format "%s: %s register skew %.1f ps over %s ps" $tag $clock $skew $limit]
      }
    } else {
      set rule "no limit"
      set result FAIL
    }
    lappend table [list $tag $clock registers $count $fewest-$most $min $mean $max [format %.1f $skew] $rule $result]
    lappend worst [list $tag $clock registers $earliest $latest]

    if {![dict exists $rows $tag $clock macros]} continue
    set register_mean $mean
    lassign [dict get $rows $tag $clock macros] count min mean max fewest most earliest latest
    set late [expr {$max - $register_mean}]
    set result ok
    if {[dict exists $limits $clock]} {
      set limit [lindex [dict get $limits $clock] 1]
      set rule [format "max - register mean %.1f <= %s" $late $limit]
      if {$late > $limit} {
        set result FAIL
        lappend problems [format "%s: %s macro clock pin %s %.1f ps after the register mean, over %s ps" \
          $tag $clock $latest $late $limit]
      }
    } else {
      set rule "no limit"
      set result FAIL
    }
    lappend table [list $tag $clock macros $count $fewest-$most $min $mean $max \
      [format %.1f [expr {$max - $min}]] $rule $result]
    lappend worst [list $tag $clock macros $earliest $latest]
  }
}

# report
puts "clock skew and insertion delay: late arrival of the rising clock edge (ps)"
puts "limits $spec_file"
puts "database $odb"
if {$spef ne ""} {
  puts "parasitics $spef"
} else {
  puts "parasitics estimated from placement, so every figure is an estimate"
}
set format "%-6s %-9s %-10s %6s %6s %8s %8s %8s %7s  %-34s %s"
puts [format $format corner clock sinks count levels min mean max skew rule result]
foreach row $table {
  puts [format $format {*}$row]
}
puts ""
foreach row $worst {
  lassign $row tag clock kind earliest latest
  puts "$tag $clock $kind: earliest $earliest, latest $latest"
}
puts "pin lists: $work/SS_pins.txt, $work/FF_pins.txt"
puts ""
foreach problem $problems {
  puts "FAIL: $problem"
}
if {[llength $problems] || ![llength $table]} {
  puts "CLOCK-SKEW FAIL"
  exit 1
}
puts "CLOCK-SKEW PASS"
