# ----------------------------------------------------------------------------
# release_1_6.mk  Tool files of the repair of the APB bridge after a presetn
#                 pulse and of a copy of a flushed record (release 1.6)
# ----------------------------------------------------------------------------
# Kept apart from the files that the earlier releases read, so that their
# builds stay as they were.

# Synthesis: gatesyn with 1.0's script on the patched copy of release 1.5's
# sources. The layout starts from this netlist.
RP_SYNTH_SCRIPT := $(SYNTH_SCRIPT)

# Place and route: laypnr runs release 1.4's stages, spare groups included,
# with release 1.4's hooks and settings, on the repaired netlist.
RP_HOOKS        := $(SP_HOOKS)
