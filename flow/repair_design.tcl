# ----------------------------------------------------------------------------
# repair_design.tcl  Slew, capacitance and fanout repair after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] padding.tcl]

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers

# Every port that switches meets a buffer of its own, so that the logic
# behind it sees the buffer's drive and not the wire to the pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

write_stage
