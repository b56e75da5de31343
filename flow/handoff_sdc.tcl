# stand-alone constraints of one mode and corner for integration
# The project's constraints take their port budgets from the mean register clock arrival, which
# needs the signoff command's helpers and the layout. Here that arrival is measured on the final
# database and written into the constraints as numbers, so that they read with the netlist or
# with the Liberty view alone.
set platform $::env(PLATFORM_DIR)
set corner $::env(VSDB_CORNER)
set mode $::env(VSDB_MODE)
set out $::env(VSDB_HANDOFF)
set source_sdc constraints/$mode.sdc

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ODB)

# The budgets pick their reference register from the extracted layout, and a load set after the
# SPEF is timed wrongly until it is read again, so the SPEF is read on both sides.
read_spef $::env(VSDB_SPEF)
set ::clock_tree_built 1
source $source_sdc
read_spef $::env(VSDB_SPEF)

# statements of the project's constraints, each with its lines as written
set handle [open $source_sdc]
set text [read $handle]
close $handle
set statements {}
set joined ""
set raw {}
foreach line [split [string trimright $text] \n] {
  lappend raw $line
  append joined $line \n
  if {[string index $line end] eq "\\" || ![info complete $joined]} {
    continue
  }
  lappend statements [regsub -all {\s+} [string map [list "\\\n" " "] [string trim $joined]] " "] $raw
  set joined ""
  set raw {}
}

# reference latency of each budget clock, early and late
# A port budget counts from the rising edge at the register nearest the mean. OpenSTA takes that
# register's late arrival for max delays and its early one for min delays, inputs and outputs alike.
# These figures still hold the driving cell of the clock port. flow/handoff_latency.tcl measures
# them again without it, at the same registers.
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\^$side $clock \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no propagated $side arrival of $clock at [get_full_name $pin]"
  }
  return [format %.2f [tcl::mathfunc::$side {*}$found]]
}

# the clock generated on an inner pin, and its master
set generated ""
foreach {statement raw} $statements {
  if {[regexp {^create_generated_clock .*-name (\w+) .*-source \[get_ports (\w+)\].*\[get_pins [^]]+\]$} \
      $statement -> name port]} {
    if {$generated ne ""} {
      error "$source_sdc: a second clock on an inner pin: $statement"
    }
    set generated $name
    set master $port
  }
}
if {$generated eq ""} {
  error "$source_sdc generates no clock on an inner pin, so the views can't be told apart"
}

set latency {}
foreach {statement raw} $statements {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $statement -> name clock]} {
    set pin [lindex [at_mean_arrival $clock] end]
    dict set latency $name [dict create clock $clock early [arrival $pin $clock min] \
      late [arrival $pin $clock max] pin [get_full_name $pin]]
  }
}

# port transitions that the driving cell gives, to the picosecond
set slews {}
foreach port [all_inputs] {
  dict lappend slews [expr {round([get_property $port slew_max])}] [get_full_name $port]
}

proc budget {value side direction name} {
  if {![string is double -strict $value]} {
    error "budget '$value' is not a number"
  }
  set term [expr {$side eq "max" ? "late" : "early"}]
  set sign [expr {$direction eq "input" ? "+" : "-"}]
  return "\[expr {$value $sign \$${name}_$term}\]"
}

set lines [list "# vsdb $mode constraints at $corner, from $source_sdc and the final layout" ""]
set block {}
set in_block 0
set inner_names {}

# Statements on inner objects go to the netlist view only.
proc close_block {} {
  upvar lines lines block block in_block in_block
  set tail {}
  while {[llength $block] && ([lindex $block end] eq "" || [string match "#*" [lindex $block end]])} {
    set tail [linsert $tail 0 [lindex $block end]]
    set block [lrange $block 0 end-1]
  }
  lappend lines "# netlist view only, because the Liberty view has no inner cells, registers or pins"
  lappend lines "if {\$vsdb_netlist} \{"
  foreach line $block {
    lappend lines [expr {$line eq "" ? "" : "  $line"}]
  }
  lappend lines "\}" {*}$tail
  set block {}
  set in_block 0
}

foreach {statement raw} $statements {
  set inner [regexp {\[(all_registers|get_pins|get_cells|get_nets|get_lib_cells) } $statement]
  foreach name $inner_names {
    if {[regexp "\\\$$name\\M" $statement]} {
      set inner 1
    }
  }
  if {[regexp {^create_generated_clock } $statement]} {
    set inner 0
  }
  if {$inner} {
    if {[regexp {^set (\w+) } $statement -> name]} {
      lappend inner_names $name
    }
    if {!$in_block} {
      # comments just written belong to the block
      while {[llength $lines] && [string match "#*" [lindex $lines end]]} {
        set block [linsert $block 0 [lindex $lines end]]
        set lines [lrange $lines 0 end-1]
      }
      set in_block 1
    }
    lappend block {*}$raw
    continue
  }
  if {$in_block} {
    if {$statement eq "" || [string match "#*" $statement]} {
      lappend block {*}$raw
      continue
    }
    close_block
  }

  if {$statement eq "source /opt/signoff/sdc.tcl"} {
    continue
  } elseif {[regexp {^source } $statement]} {
    error "$source_sdc sources a file: $statement"
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $statement -> name clock]} {
    set entry [dict get $latency $name]
    lappend lines "# $clock latency at [dict get $entry pin], early and late"
    if {$clock eq $generated} {
      set clock soc_$generated
    }
    lappend lines "set $name {-clock $clock}"
    lappend lines "set ${name}_early [dict get $entry early]"
    lappend lines "set ${name}_late [dict get $entry late]"
  } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $statement \
      -> command name side value rest]} {
    if {![dict exists $latency $name]} {
      error "$source_sdc: \$$name is no budget clock in: $statement"
    }
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    lappend lines "$command {*}\$$name -$side [budget $value $side $direction $name] $rest"
  } elseif {[regexp {\{\*\}|at_mean_arrival|mean_clock_arrival} $statement]} {
    error "$source_sdc: can't write stand-alone: $statement"
  } elseif {[regexp {^set_driving_cell -lib_cell (\S+)} $statement -> cell]} {
    lappend lines "# transitions that $cell gives at $corner, without its delay"
    foreach slew [lsort -integer [dict keys $slews]] {
      set names [lsort -dictionary [dict get $slews $slew]]
      set line "set_input_transition $slew \[get_ports \{"
      foreach name $names {
        if {[string length "$line $name"] > 98} {
          lappend lines "$line \\"
          set line "   "
        }
        append line " $name"
      }
      lappend lines "$line \}\]"
    }
  } elseif {[regexp {^if \{\[info exists ::clock_tree_built\]} $statement]} {
    if {![regexp {set_propagated_clock \[all_clocks\] \}$} $statement]} {
      error "$source_sdc: unexpected clock tree block: $statement"
    }
    lappend lines "foreach clock \[all_clocks\] \{"
    lappend lines "  if \{!\[get_property \$clock is_virtual\]\} \{"
    lappend lines "    set_propagated_clock \$clock"
    lappend lines "  \}"
    lappend lines "\}"
  } elseif {[regexp {^(create_generated_clock .*)\[get_pins ([^]]+)\]$} $statement -> head pin]} {
    set outside soc_$generated
    set period [get_property [get_clocks $generated] period]
    set waveform [lmap edge [[get_clocks $generated] waveform] {sta::time_sta_ui $edge}]
    set ratio [expr {round($period / [get_property [get_clocks $master] period])}]
    lappend lines "set vsdb_netlist \[llength \[get_pins -quiet $pin\]\]"
    lappend lines "if {\$vsdb_netlist} \{"
    lappend lines "  $head\\"
    lappend lines "    \[get_pins $pin\]"
    lappend lines "\}"
    lappend lines "# The SoC's side of the ports of $generated is a virtual copy of it. A budget on $generated"
    lappend lines "# itself would take the clock reconvergence credit of its source path, which the SoC does"
    lappend lines "# not share. The Liberty view has no inner pins, and its arcs of these ports are related"
    lappend lines "# to port $master, so there they are multicycle paths to and from $master."
    lappend lines "create_clock -name $outside -period [format %g $period] -waveform {[join [lmap edge $waveform {format %g $edge}]]}"
    if {$ratio > 1} {
      lappend lines "if {!\$vsdb_netlist} \{"
      lappend lines "  set_multicycle_path -setup $ratio -end -from \[get_clocks $outside\] -to \[get_clocks $master\]"
      lappend lines "  set_multicycle_path -hold [expr {$ratio - 1}] -end -from \[get_clocks $outside\] -to \[get_clocks $master\]"
      lappend lines "  set_multicycle_path -setup $ratio -start -from \[get_clocks $master\] -to \[get_clocks $outside\]"
      lappend lines "  set_multicycle_path -hold [expr {$ratio - 1}] -start -from \[get_clocks $master\] -to \[get_clocks $outside\]"
      lappend lines "\}"
    }
  } else {
    lappend lines {*}$raw
  }
}
if {$in_block} {
  close_block
}
set handle [open $out/vsdb_${mode}_${corner}.sdc w]
puts $handle [join $lines \n]
close $handle
puts "wrote $out/vsdb_${mode}_${corner}.sdc"
