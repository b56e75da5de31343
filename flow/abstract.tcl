# timing view of one corner, and the abstract LEF, from the final database
# Each corner is written in a session of its own: with several loaded, every view gets the slow
# clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VSDB_CORNER)
set out $::env(VSDB_HANDOFF)

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ODB)

set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VSDB_SPEF)

# The port drivers of the constraints would be counted into every arc of the view, so the ports
# are given ideal transitions here and the integrator's drivers apply at the top.
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vsdb_$corner $out/vsdb_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/vsdb.lef
}
