# ----------------------------------------------------------------------------
# release_1_7.mk  Tool files of the repair of a late verdict stored against
#                 the old head in the cycle of a flush's head load (release 1.7)
# ----------------------------------------------------------------------------
# Kept apart from the files that the earlier releases read, so that their
# builds stay as they were.

# Synthesis: gatesyn with 1.0's script on the patched copy of release 1.6's
# sources. The layout starts from this netlist.
HL_SYNTH_SCRIPT := $(SYNTH_SCRIPT)

# Place and route: laypnr runs release 1.6's stages, spare groups included,
# with release 1.4's hooks and settings, on the repaired netlist.
HL_HOOKS        := $(SP_HOOKS)
