# ----------------------------------------------------------------------------
# release_2_0.mk  Tool files and kit views of the derivative with a 32-entry
#                 window (release 2.0)
# ----------------------------------------------------------------------------
# Kept apart from flow.mk, which every stage of releases 1.0 to 1.2 reads, so
# that the derivative's lines leave their builds as they were.

# Macros: eight 128x64 record banks in place of 1.0's 256x64 banks
W32_MACROS        := fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64
W32_MACRO_LEFS    := $(foreach macro,$(W32_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
W32_MACRO_LIBERTY := $(foreach macro,$(W32_MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis: gatesyn with 1.0's script and the derivative's constraints
W32_SYNTH_SCRIPT  := $(SYNTH_SCRIPT)

# Place and route: laypnr. The derivative's stages read 1.0's hooks and then
# the derivative's settings.
W32_HOOKS         := tools/layout_hooks_2_0.tcl
