# ----------------------------------------------------------------------------
# layout_hooks_1_3.tcl  Hooks of the low-power drop-in with gated macro
#                       clocks (release 1.3)
# ----------------------------------------------------------------------------
# The stages read this file in place of layout_hooks.tcl, right after
# flow/settings.tcl. It takes 1.0's hooks and then the release's settings,
# whose lines win over 1.0's.
source [file join [file dirname [info script]] layout_hooks.tcl]
source [file join [file dirname [info script]] .. flow release_1_3 settings.tcl]
