# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final layout at one corner
# ----------------------------------------------------------------------------

# One corner is loaded per session, so that each timing model holds only its
# own corner's delays. The constraints are a copy without the ports' driving
# cell, which would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]

set views  $::env(VIEW_DIR)
set design $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The SPEF is extracted once before the views, and the first session writes
# the abstract.
set spef $views/$design.spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"
