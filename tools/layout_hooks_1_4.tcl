# ----------------------------------------------------------------------------
# layout_hooks_1_4.tcl  Hooks of the ECO-ready base with spare cells
#                       (release 1.4)
# ----------------------------------------------------------------------------
# The stages read this file in place of layout_hooks.tcl, right after
# flow/settings.tcl. It takes 1.0's hooks, then release 1.3's settings and
# then the release's own, whose lines win over both.
source [file join [file dirname [info script]] layout_hooks.tcl]
source [file join [file dirname [info script]] .. flow release_1_3 settings.tcl]
source [file join [file dirname [info script]] .. flow release_1_4 settings.tcl]
