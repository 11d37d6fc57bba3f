# ----------------------------------------------------------------------------
# release_1_5.mk  Tool files of the map ready bits, a metal-only change on
#                 release 1.4's routed database (release 1.5)
# ----------------------------------------------------------------------------
# Kept apart from the files that releases 1.0 to 1.4 read, so that their
# builds stay as they were.

# Synthesis: gatesyn with 1.0's script on the patched copy of release 1.3's
# sources. Its netlist is the reference that equivalence holds the changed
# layout to; the layout itself is not synthesised again.
MR_SYNTH_SCRIPT := $(SYNTH_SCRIPT)

# Place and route: laypnr runs the change's stage on release 1.4's routed
# database and the routing session of the changed nets, with release 1.4's
# hooks and settings.
MR_HOOKS        := $(SP_HOOKS)
