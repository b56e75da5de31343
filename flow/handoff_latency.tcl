# reference latencies of the stand-alone constraints, measured with them
# flow/handoff_sdc.tcl took the latencies with the project's driving cell on the clock ports. The
# hand-off constraints give those ports a transition only, which changes the first stage of each
# tree, so the latencies are measured again here at the same registers and written in place.
set platform $::env(PLATFORM_DIR)
set corner $::env(VSDB_CORNER)
set mode $::env(VSDB_MODE)
set constraints $::env(VSDB_HANDOFF)/vsdb_${mode}_${corner}.sdc

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(VSDB_ODB)
source $constraints
read_spef $::env(VSDB_SPEF)
report_worst_slack -max
report_worst_slack -min

proc arrival {pin clock side} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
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
    error "no propagated $side arrival of $clock at $pin"
  }
  return [format %.2f [tcl::mathfunc::$side {*}$found]]
}

set handle [open $constraints]
set text [read $handle]
close $handle
set pattern {# (\w+) latency at (\S+), early and late\nset (\w+) (\{[^\n]*\})\nset \3_early [-0-9.]+\nset \3_late [-0-9.]+\n}
set found 0
foreach {match clock pin name words} [regexp -all -inline $pattern $text] {
  set early [arrival $pin $clock min]
  set late [arrival $pin $clock max]
  set replacement "# $clock latency at $pin, early and late\nset $name $words\nset ${name}_early $early\nset ${name}_late $late\n"
  set text [string map [list $match $replacement] $text]
  puts "$name: $clock at $pin, $early and $late ps"
  incr found
}
if {!$found} {
  error "$constraints holds no reference latency"
}

set handle [open $constraints w]
puts -nonewline $handle $text
close $handle
