# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] padding.tcl]

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $place_density \
    -random_seed $place_seed

write_stage
