# ----------------------------------------------------------------------------
# layout_hooks_2_0.tcl  Hooks of the derivative with a 32-entry window
#                       (release 2.0)
# ----------------------------------------------------------------------------
# The stages read this file in place of layout_hooks.tcl, right after
# flow/settings.tcl. It takes 1.0's hooks and then the derivative's settings,
# whose lines win over 1.0's.
source [file join [file dirname [info script]] layout_hooks.tcl]
source [file join [file dirname [info script]] .. flow release_2_0 settings.tcl]
