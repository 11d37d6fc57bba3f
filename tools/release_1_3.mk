# ----------------------------------------------------------------------------
# release_1_3.mk  Tool files of the low-power drop-in with gated macro clocks
#                 (release 1.3)
# ----------------------------------------------------------------------------
# Kept apart from flow.mk, which every stage of releases 1.0 to 2.0 reads, so
# that the release's lines leave their builds as they were.

# Synthesis: gatesyn with 1.0's script, which keeps every instantiated clock
# gate as written, the macro gates among them
LP_SYNTH_SCRIPT := $(SYNTH_SCRIPT)

# Place and route: laypnr. The release's stages read 1.0's hooks and then the
# release's settings.
LP_HOOKS        := tools/layout_hooks_1_3.tcl
