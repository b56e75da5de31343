# Detailed routing, second part. The flow's router runs its first passes (route_a in flow/flow.mk,
# with DETAILED_ROUTE_END_ITERATION) and writes its database and its marker report. This session
# takes the wires off every net that a marker names, lets the router route those nets again
# (incremental mode), and then repairs what markers are left with its marker-driven passes, at
# costs that rise as the default schedule's do, until none is left. The two parts run in sessions
# of their own, so that routing can stop between them.
#
# openroad -threads N -exit flow/route_resume.tcl, with VSDB_RESUME_IN (the first part's database),
# VSDB_RESUME_DRC (its marker report), VSDB_RESUME_OUT and VSDB_RESUME_REPORT (the final markers).
foreach var {VSDB_RESUME_IN VSDB_RESUME_DRC VSDB_RESUME_OUT VSDB_RESUME_REPORT} {
  if {![info exists ::env($var)]} { error "route resume: $var is not set" }
}
read_db $::env(VSDB_RESUME_IN)
set block [ord::get_db_block]
# the flow's routing layers (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER)
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] upper_grid.tcl]
vsdb_upper_grid_take_off

# nets named by the first part's markers
set fh [open $::env(VSDB_RESUME_DRC)]
set markers 0
set nets [dict create]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} { incr markers; continue }
  if {![string match "srcs:*" $line]} continue
  foreach src [lrange [split $line " "] 1 end] {
    if {$src eq ""} continue
    if {[string match "net:*" $src]} { dict set nets [string range $src 4 end] 1 }
  }
}
close $fh
set destroyed 0
set special 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route resume: net $name of the marker report is not in the database" }
  if {[$net isSpecial]} { incr special; continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "route resume: $markers markers in the first part's report, [dict size $nets] nets named, $special of them special, wires of $destroyed nets taken off"

# With no marker left by the first part there is nothing to route: the incremental step would
# still visit every worker (about as long as a pass of the router, runs/route-04.rst).
if {$markers == 0} {
  vsdb_upper_grid_put_back
  write_db $::env(VSDB_RESUME_OUT)
  set fh [open $::env(VSDB_RESUME_REPORT) w]; close $fh
  puts "route resume: the first part left no marker, nothing to route"
  exit
}

detailed_route -single_step_dr -output_drc $::env(VSDB_RESUME_REPORT) -verbose 1
# size offset mazeEndIter workerDRCCost workerMarkerCost workerFixedShapeCost workerMarkerDecay
# ripupMode (0 markers, 3 incremental) followGuide
set step 0
drt::step_dr 7 0 8 8 32 8 0.8 3 0
incr step
set left [drt::detailed_route_num_drvs]
puts "route resume: step $step (incremental) leaves $left markers"
foreach scale {1 2 4 8} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    if {$left == 0} break
    drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.8 0 0
    incr step
    set left [drt::detailed_route_num_drvs]
    puts "route resume: step $step (markers, offset $offset, costs x$scale) leaves $left markers"
  }
}
drt::step_end
vsdb_upper_grid_put_back

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
write_db $::env(VSDB_RESUME_OUT)
if {$unrouted > 0} { error "route resume: $unrouted nets have no wires" }
if {$left > 0} { error "route resume: $left markers left after $step steps" }
puts "route resume: 0 markers after $step steps"
