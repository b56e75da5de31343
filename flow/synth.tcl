yosys -import

# libraries
# Logic and flops are mapped onto the first Vt only. The other Vt stays in the flow's libraries
# for the resizer, which swaps to it by slack, so the SLVT share stays under its limit.
set primary_vt [lindex $::env(ASAP7_USE_VT) 0]
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match "*_${primary_vt}_*" [file tail $lib]]} {
    lappend map_libs $lib
  }
}
set seq_lib [lsearch -inline -glob $map_libs "*SEQ_${primary_vt}_*"]

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
set stat_args {}
foreach lib $::env(LIB_FILES) {
  lappend stat_args -liberty $lib
}

# elaborated design
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS) {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$extra_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# register-group clock gates
# Groups of flops that share an enable get one gate. Its SE pin is tied low here and joined to
# scan_en by the scan swap after floorplanning.
clockgate -pos $::env(VSDB_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(VSDB_GATE_MIN_FLOPS)

# flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic
setundef -zero
set clock_period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr
set abc_script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
abc -script $::env(SCRIPTS_DIR)/$abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $clock_period
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
