# read-back of one hand-off view in a session of its own; handoff.py judges what it prints
set views $::env(HANDOFF_VIEWS)
set task $::env(HANDOFF_TASK)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "TT"}]
set platform $::env(PLATFORM_DIR)

proc kit_libraries {corner} {
  global platform
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
}

# worst setup and hold slack through every port
proc port_slacks {{tag SLACK} {ports {}}} {
  if {![llength $ports]} {
    set ports [concat [all_inputs] [all_outputs]]
  }
  foreach port $ports {
    set name [get_full_name $port]
    puts "$tag $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# The outputs are timed again at another load, which the model's tables have to follow.
set other_load $::env(HANDOFF_OTHER_LOAD)

switch $task {
  lef {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/vsdb.lef
    set master [[ord::get_db] findMaster vsdb]
    if {$master eq "NULL"} {
      error "vsdb.lef has no macro vsdb"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts "SIZE [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName]\
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
      }
    }
    foreach box [$master getObstructions] {
      puts "OBS [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }

  liberty {
    set library [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
    read_liberty $::env(HANDOFF_LIBERTY)
    set cell [get_lib_cells $library/vsdb]
    foreach pin [get_lib_pins $library/vsdb/*] {
      if {[$pin is_bus]} continue
      puts "PORT [$pin name] [get_property $pin direction] [$pin is_pwr_gnd]"
    }
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      set from [expr {$from eq "NULL" ? "-" : [$from name]}]
      puts "ARC $from [[$arcs to] name] [string map {" " _} [$arcs role]]"
    }
  }

  netlist {
    kit_libraries $corner
    read_verilog $views/vsdb.v
    link_design vsdb
    foreach port [concat [all_inputs] [all_outputs]] {
      puts "PORT [get_full_name $port] [get_property $port direction]"
    }
    set mode $::env(HANDOFF_MODE)
    source $views/vsdb_${mode}_$corner.sdc
    if {$::env(HANDOFF_SPEF) eq "1"} {
      read_spef $views/vsdb.spef
      report_parasitic_annotation
      port_slacks
      set_load $other_load [all_outputs]
      read_spef $views/vsdb.spef
      port_slacks LOADED [all_outputs]
    }
    puts "SOURCED $mode"
  }

  view {
    read_liberty -max $views/vsdb_$corner.lib
    read_liberty -min $views/vsdb_${corner}_min.lib
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design vsdb_view
    set mode $::env(HANDOFF_MODE)
    source $views/vsdb_${mode}_$corner.sdc
    if {$mode eq "func"} {
      port_slacks
      set_load $other_load [all_outputs]
      port_slacks LOADED [all_outputs]
    }
    puts "SOURCED $mode"
  }

  default {
    error "unknown task $task"
  }
}
