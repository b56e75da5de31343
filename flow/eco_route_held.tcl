# scratch block of the ECO's routing round (flow/eco_route.tcl)
# Read from the DEF in which every routed net is a special net with its wires as special shapes
# (flow/eco_held.py special), so that the router routes only the nets that the repair rounds
# changed, from the guides that the round wrote, and keeps clear of every other wire.
set platform $::env(PLATFORM_DIR)
set dir $::env(VSDB_HELD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $::env(VSDB_HELD_LEFS) {
  read_lef $lef
}
read_def $dir/held.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc eco_guide {name layer x0 y0 x1 y1} {
  global block tech
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name in the scratch block"
  }
  set layer [$tech findLayer $layer]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}
source $dir/guides.tcl

set_thread_count $::env(VSDB_ROUTE_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
# A marker that outlives twelve passes lies against a held wire, which flow/eco_route.tcl then
# takes up in a new scratch block.
detailed_route -output_drc $dir/route_drc.rpt -droute_end_iter 12 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco route: $markers router markers in the scratch block"
if {$markers} {
  error "eco route: $markers router markers in the scratch block ($dir/route_drc.rpt)"
}
write_def $dir/routed.def
