# ----------------------------------------------------------------------------
# layout_hooks_1_2.tcl  Hooks of the 1,100 MHz grade (release 1.2)
# ----------------------------------------------------------------------------
# The stages read this file in place of layout_hooks.tcl, right after
# flow/settings.tcl. It takes 1.0's hooks and then the grade's settings, whose
# lines win over 1.0's.
source [file join [file dirname [info script]] layout_hooks.tcl]
source [file join [file dirname [info script]] .. flow grade_1_2 settings.tcl]
