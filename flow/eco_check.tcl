# the router's own check of the ECO's routed block, in a session of its own
read_db $::env(VSDB_CHECK_ODB)
set block [ord::get_db_block]

# On the global-route gcells (0.57 um) the checker reads a wire that runs along a gcell edge as
# line ends of its own (route-05's ECO: 520 markers, 104 on gcells of 2 um). The grid is changed
# in this session only.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step 2000
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  -output_file $::env(VSDB_CHECK_REPORT) -marker_name eco_check
puts "eco check: [[$block findMarkerCategory eco_check] getMarkerCount] markers in the block"
