# ----------------------------------------------------------------------------
# grade_1_2.mk  Tool files of the 1,100 MHz grade (release 1.2)
# ----------------------------------------------------------------------------
# Kept apart from flow.mk, which every stage of releases 1.0 and 1.1 reads,
# so that the grade's lines leave their builds as they were.

# Synthesis: gatesyn with 1.0's script and the grade's constraints at 909 ps
GRADE_SYNTH_SCRIPT := $(SYNTH_SCRIPT)

# Place and route: laypnr. The grade's stages read 1.0's hooks and then the
# grade's settings.
GRADE_HOOKS        := tools/layout_hooks_1_2.tcl
