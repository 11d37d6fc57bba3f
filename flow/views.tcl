# ----------------------------------------------------------------------------
# views.tcl  Abstract view of the final layout
# ----------------------------------------------------------------------------

# The abstract needs no timing, and the models come from timing_model.tcl.
set untimed_stage 1
source [file join [file dirname [info script]] read_design.tcl]

# The tool's abstract covers every occupied layer whole. make views writes the
# hand-off LEF from it with scripts/abstract_lef.py, which opens the reserved
# M6 and M7 tracks and a gap around each pin.
set abstract $::env(ABSTRACT_TOOL_LEF)
write_abstract_lef -bloat_occupied_layers $abstract
puts "views: wrote $abstract"
