# routing round of the hold ECO; flow/eco_fill.tcl fills its database
# The repair rounds leave their nets with global-route guides and every other net with its wires.
# The router in this version cannot route a few nets of a routed block read from a database: read
# afresh, it takes the routed block for a block to route. On route-02 it rerouted all 62,341 nets
# over their own wires while they kept their guides (1,538,116 markers at 60% of its first pass),
# and with the guides of the routed nets cleared it broke the wires that crossed its first
# workers' edges (963,780 markers at 30%). Holding every routed net as a special net in place
# (setSpecial, its wire moved aside) routed the changed nets but corrupted the heap when the
# router wrote its result.
#
# So the changed nets are routed in a scratch block read from the block's DEF, in which every
# other net is a special net with its wires as special shapes of the same geometry
# (flow/eco_held.py special, flow/eco_route_held.tcl), and their wiring is copied back from the
# scratch block's DEF with the wire encoder (flow/eco_held.py wires). On the kit's small example
# block (gcd, 141 of 431 nets cut) this routed to 0 markers in seconds and left the other 290
# nets' wires as they were, but left corner spacings of 18 to 20 nm between new and held wires,
# which flow/eco_patch.tcl then finds and patches in the block. VSDB_ECO_ROUTE_FULL=1 routes the
# whole block again from its guides instead, with the settings of the flow's own routing stage
# (about four hours).
set platform $::env(PLATFORM_DIR)
set out $::env(VSDB_ECO_REPORTS)
file mkdir $out
read_db $::env(VSDB_ECO_IN)
set block [ord::get_db_block]

# nets with two or more pins and no wires: the nets that the repair rounds changed
proc unrouted_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# With the ECO's fixes made before detailed routing, the rounds on the routed block may change
# nothing; the routed block then goes on as it is.
if {[llength [unrouted_nets $block]] == 0} {
  puts "eco route: every net keeps its wires, nothing to route"
  write_db $::env(VSDB_ECO_OUT)
  exit
}

proc unguided_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend found $net
    }
  }
  return $found
}

# A net that the SS round made and changed again, where a delay buffer was taken out, can reach
# this round without guides (route-02: the two nets between the read clock pins of u_data2 and
# u_data3 and their last delay buffer, 4 um long), and the incremental global route does not take
# them up again. Such a net gets guides by hand: the box around its pins, one global-route cell
# wider on each side, on every layer from M1 to M5, which the router reads as one connected guide.
# A net whose pins lie more than 20 um apart is left to fail below.
set tech [[ord::get_db] getTech]
proc eco_hand_guides {block tech net limit} {
  set margin 1140
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 - $x0 > $limit || $y1 - $y0 > $limit} {
    return 0
  }
  set die [$block getDieArea]
  set box [odb::new_Rect [expr {max([$die xMin], int($x0) - $margin)}] [expr {max([$die yMin], int($y0) - $margin)}] \
    [expr {min([$die xMax], int($x1) + $margin)}] [expr {min([$die yMax], int($y1) + $margin)}]]
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  puts "eco route: guides by hand for [$net getName], [expr {($x1 - $x0) / 1000.0}] x [expr {($y1 - $y0) / 1000.0}] um"
  return 1
}
foreach net [unguided_nets $block] {
  if {[llength [$net getBTerms]]} continue
  eco_hand_guides $block $tech $net [expr {20 * [$block getDbUnitsPerMicron]}]
}
set unguided [unguided_nets $block]
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets without guides, [lmap net [lrange $unguided 0 4] {$net getName}]"
}

# shapes on M1, V1 and M2 of a placed cell, in block coordinates
proc eco_place_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { error "eco route: [$inst getName] has orientation [$inst getOrient]" }
  }
}
proc eco_write_shapes {file inst} {
  foreach box [[$inst getMaster] getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M1 V1 M2}} {
      puts $file "$layer [eco_place_box $inst $box] -"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 V1 M2}} {
          puts $file "$layer [eco_place_box $inst $box] $owner"
        }
      }
    }
  }
}

# The changed nets are routed in a scratch block in which every other net is held as a special
# net (flow/eco_held.py, flow/eco_route_held.tcl), and their new wires are copied back here.
# VSDB_ECO_ROUTE_FULL=1 routes the whole block again instead, as before.
proc eco_wire_begin {name} {
  global block eco_encoder eco_rule
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco route: $name is no net without wires"
  }
  set eco_rule [$net getNonDefaultRule]
  set eco_encoder [odb::dbWireEncoder]
  $eco_encoder begin [odb::dbWire_create $net]
}
proc eco_wire_path {layer_name taper} {
  global tech eco_encoder eco_rule
  set layer [$tech findLayer $layer_name]
  set rule NULL
  if {$eco_rule ne "NULL" && !$taper} {
    set rule [$eco_rule getLayerRule $layer]
  }
  if {$rule eq "NULL"} {
    $eco_encoder newPath $layer ROUTED
  } else {
    $eco_encoder newPath $layer ROUTED $rule
  }
}
proc eco_wire_point {x y {ext ""}} {
  global eco_encoder
  if {$ext eq ""} {
    $eco_encoder addPoint $x $y
  } else {
    $eco_encoder addPoint $x $y $ext
  }
}
proc eco_wire_via {name} {
  global block tech eco_encoder
  set via [$tech findVia $name]
  if {$via ne "NULL"} {
    $eco_encoder addTechVia $via
  } else {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "eco route: no via $name"
    }
    $eco_encoder addVia $via
  }
}
proc eco_wire_rect {x0 y0 x1 y1} {
  global eco_encoder
  $eco_encoder addRect $x0 $y0 $x1 $y1
}
proc eco_wire_end {} {
  global eco_encoder
  $eco_encoder end
}

set full [expr {[info exists ::env(VSDB_ECO_ROUTE_FULL)] && $::env(VSDB_ECO_ROUTE_FULL)}]
if {!$full} {
  set scratch $out/held
  file mkdir $scratch
  set to_route [unrouted_nets $block]

  # A cell that the repair rounds resized or moved can come to lie under another net's wire
  # (route-05: two shorts with the macro clock gates sized to ICGx8DC), and the scratch router
  # takes held wires as fixed. So the cells on the changed nets write their M1, V1 and M2 shapes,
  # and a net whose wires touch one of them is not held but routed again too.
  set shapes [open $scratch/shapes.txt w]
  set seen {}
  foreach net $to_route {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      eco_write_shapes $shapes $inst
    }
  }
  close $shapes
  write_def $scratch/block.def
  set here [file dirname [info script]]
  set lefs [list $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_32x46.lef]

  # A held wire can also stand too close to a changed cell's pin access, where the router cannot
  # clear the marker (route-05: 13 markers left after twelve passes, each between a held net and a
  # changed net). The held nets that such markers name are routed again too, in a new scratch
  # block, up to three times.
  set forced {}
  set released {}
  for {set round 1} {1} {incr round} {
    file delete -force $scratch/route_drc.rpt
    set fh [open $scratch/forced.txt w]
    puts -nonewline $fh [join [concat $forced $released] "\n"]
    close $fh
    puts [exec python3 $here/eco_held.py special $scratch/block.def \
      $platform/lef/asap7_tech_1x_201209.lef $scratch/held.def $scratch/shapes.txt $scratch/released.txt \
      $scratch/forced.txt]
    set fh [open $scratch/released.txt]
    foreach name [split [string trim [read $fh]] "\n"] {
      if {$name eq "" || $name in $released} continue
      lappend released $name
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      if {![eco_hand_guides $block $tech $net [expr {1000 * [$block getDbUnitsPerMicron]}]]} {
        error "eco route: no guides for $name"
      }
      lappend to_route $net
    }
    close $fh

    set guides [open $scratch/guides.tcl w]
    set names [open $scratch/nets.txt w]
    foreach net $to_route {
      puts $names [$net getName]
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $guides [list eco_guide [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax]]
      }
    }
    close $guides
    close $names
    puts "eco route: round $round, [llength $to_route] nets to route in a scratch block, every other net held"
    set failed [catch {exec env VSDB_HELD_DIR=$scratch VSDB_HELD_LEFS=$lefs \
      openroad -no_init -threads $::env(VSDB_ROUTE_CORES) -exit $here/eco_route_held.tcl > $scratch/route.log 2>@1}]
    puts [exec grep {eco route:\|DRT-0199\|DRT-0267} $scratch/route.log]
    if {!$failed} break
    if {![file exists $scratch/route_drc.rpt]} {
      error "eco route: the scratch block's routing failed ($scratch/route.log)"
    }

    set routed [lmap net $to_route {$net getName}]
    set more {}
    set fh [open $scratch/route_drc.rpt]
    foreach line [split [read $fh] "\n"] {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || $name in $routed || $name in $forced || $name in $more} continue
        lappend more $name
      }
    }
    close $fh
    if {$round == 3 || [llength $more] == 0} {
      error "eco route: markers left in the scratch block after round $round ($scratch/route_drc.rpt)"
    }
    puts "eco route: held nets named by markers, routed again: $more"
    set forced [concat $forced $more]
  }
  puts [exec python3 $here/eco_held.py wires $scratch/routed.def $scratch/nets.txt $scratch/wires.tcl]
  source $scratch/wires.tcl

  source $here/eco_patch.tcl
} else {
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco route: wires removed from $removed nets, every net has guides"

set_thread_count $::env(VSDB_ROUTE_CORES)
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 \
  -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco route: $markers router markers"
if {$markers} {
  error "eco: $markers router markers after detailed routing ($out/route_drc.rpt)"
}
}
set unrouted [llength [unrouted_nets $block]]
if {$unrouted} {
  error "eco: $unrouted nets without wires after detailed routing"
}

# The routed database is written at once, so that a later step that fails costs no routing: on
# route-02 the fill step failed after 3 h 48 min of routing, before anything was written.
write_db $::env(VSDB_ECO_OUT)
