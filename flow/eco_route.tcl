# routing round of the hold ECO; flow/eco_fill.tcl fills its database
# The repair rounds leave their nets with global-route guides and every other net with its wires.
# The router in this version cannot route a few nets of a routed block read from a database: read
# afresh, it takes the routed block for a block to route. On route-02 it rerouted all 62,341 nets
# over their own wires while they kept their guides (1,538,116 markers at 60% of its first pass),
# and with the guides of the routed nets cleared it broke the wires that crossed its first
# workers' edges (963,780 markers at 30%). So every signal net loses its wires here and the block
# is routed again from its guides, with the settings of the flow's own routing stage: the global
# route of route-02 for the nets that the ECO left alone, and the incremental global route of the
# repair rounds for the rest.
set platform $::env(PLATFORM_DIR)
set out $::env(VSDB_ECO_REPORTS)
file mkdir $out
read_db $::env(VSDB_ECO_IN)
set block [ord::get_db_block]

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
set margin 1140
set limit [expr {20 * [$block getDbUnitsPerMicron]}]
foreach net [unguided_nets $block] {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {[llength [$net getBTerms]] || $x1 - $x0 > $limit || $y1 - $y0 > $limit} continue
  set die [$block getDieArea]
  set box [odb::new_Rect [expr {max([$die xMin], int($x0) - $margin)}] [expr {max([$die yMin], int($y0) - $margin)}] \
    [expr {min([$die xMax], int($x1) + $margin)}] [expr {min([$die yMax], int($y1) + $margin)}]]
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  puts "eco route: guides by hand for [$net getName], [expr {($x1 - $x0) / 1000.0}] x [expr {($y1 - $y0) / 1000.0}] um"
}
set unguided [unguided_nets $block]
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets without guides, [lmap net [lrange $unguided 0 4] {$net getName}]"
}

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
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "eco: $unrouted nets without wires after detailed routing"
}

# The routed database is written at once, so that a later step that fails costs no routing: on
# route-02 the fill step failed after 3 h 48 min of routing, before anything was written.
write_db $::env(VSDB_ECO_OUT)
