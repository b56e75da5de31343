# core_clk register skew on the routed block, ahead of the hold ECO's rounds
# The gated trees' roots route without the tree rule (flow/drt_pre.tcl), and their coupling then
# shows only in the extracted block. In route-07 the root net below the gate of drain entry 0
# (eight loads over 45 x 34 um) took 48 ps from its buffer to its last load at SS, against 33 ps
# for the next worst root, which put the register skew at 103.9 ps against the limit of 100 ps
# (doc/spec.rst, Clock tree). A root net that carries a register later than the earliest one by
# more than the target, and whose last load arrives at least 20 ps after its buffer's output, is
# split: the later half of its loads, by arrival, move to a second buffer of the same cell beside
# the first, driven by the same gate. The routing round (flow/eco_route.tcl) routes the changed
# nets before the FF and SS rounds time them. A root with less wire delay is left alone, because
# the second buffer loads the gate (ICGx1): in a trial on route-07 the split of the window's
# entry 2 root (1 ps of wire) moved its registers 13.6 ps later.
set platform $::env(PLATFORM_DIR)
set target $::env(VSDB_ECO_SKEW_TARGET)
set out $::env(VSDB_ECO_REPORTS)
file mkdir $out

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ECO_IN)
set block [ord::get_db_block]

# timed as checks/clock_skew.tcl times it
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports test_mode]
source $platform/setRC.tcl
source $platform/fastroute.tcl
exec env VSDB_EXTRACT_IN=$::env(VSDB_ECO_IN) VSDB_EXTRACT_SPEF=$out/before.spef PLATFORM_DIR=$platform \
  openroad -no_init -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef $out/before.spef

# register clock pins of core_clk and their late arrivals
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  if {[llength $arrivals] == 0} {
    error "eco skew: no register clock pin of core_clk"
  }
  return [lsort -real -index 1 $arrivals]
}

# the root net above a register clock pin: the net of the first buffer below a register-group
# gate (synthesis names them, the wrapper gates are u_*), or NULL
proc root_net {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set upper [[$input getNet] getFirstOutput]
    if {$upper ne "NULL" && [string match ICG* [[[$upper getInst] getMaster] getName]] &&
        ![string match u_* [[$upper getInst] getName]]} {
      return $net
    }
    set net [$input getNet]
  }
  return NULL
}

set arrivals [register_arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
puts [format "eco skew: core_clk registers %.1f to %.1f ps at SS, skew %.1f ps, target %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}] $target]

set roots [dict create]
foreach entry $arrivals {
  lassign $entry pin arrival
  if {$arrival - $earliest <= $target} continue
  set net [root_net $pin]
  if {$net eq "NULL"} {
    error "eco skew: [get_full_name $pin] arrives [format %.1f [expr {$arrival - $earliest}]] ps after the earliest register, below no register-group gate"
  }
  dict incr roots [$net getName]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

set touched {}
set count 0
dict for {name late} $roots {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set gate_net [[$driver findITerm A] getNet]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lappend loads [list [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]]
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  set wire [expr {[lindex $loads 0 1] - [get_property [get_pins -of_objects [get_nets $name] -filter "direction == output"] arrival_max_rise]}]
  if {$wire < 20} {
    puts [format "eco skew: %s (%d registers over the target) left alone, %.1f ps from its buffer to its last load" \
      $name $late $wire]
    continue
  }
  set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  if {[llength $moved] == 0} {
    error "eco skew: root net $name has [llength $loads] loads and cannot be split"
  }

  incr count
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$count]
  set buffer_net [odb::dbNet_create $block eco_clock_split_net_$count]
  $buffer_net setSigType CLOCK
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $buffer_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  # the gate's own net is a short stub and gets the default rule like the roots below it
  $gate_net setNonDefaultRule NULL
  foreach changed [list $net $gate_net $buffer_net] {
    dict set touched [$changed getName] $changed
  }
  puts [format "eco skew: %s (%d registers over the target) split, %.1f ps from its buffer to its last load, %d of %d loads to %s" \
    $name $late $wire [llength $moved] [llength $loads] [$buffer getName]]
}
puts "eco skew: $count root nets split"

# only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco skew: [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion

write_db $::env(VSDB_ECO_OUT)
