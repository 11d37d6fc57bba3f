# ----------------------------------------------------------------------------
# release_1_4.mk  Tool files of the ECO-ready base with spare cells
#                 (release 1.4)
# ----------------------------------------------------------------------------
# Kept apart from flow.mk and release_1_3.mk, which the released levels read,
# so that the release's lines leave their builds as they were.

# Place and route: laypnr. The release's stages read 1.0's hooks, then
# release 1.3's settings and then the release's own. Synthesis is release
# 1.3's: the release starts from its netlist.
SP_HOOKS        := tools/layout_hooks_1_4.tcl
