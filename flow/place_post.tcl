# observation taps back on their macro pins' nets
source [file join [file dirname [info script]] observe.tcl]
observe_reconnect

# repair and port buffers join the supply nets
global_connect
