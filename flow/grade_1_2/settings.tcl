# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the 1,100 MHz grade (release 1.2)
# ----------------------------------------------------------------------------
# Read after flow/settings.tcl, so a line here wins over 1.0's. One
# 'set name value' a line, since scripts/check_floorplan.py reads them too.

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set setup_margin             10
set hold_margin              25

# ----------------------------------------------------------------------------
# Power grid estimate
# ----------------------------------------------------------------------------
# Power scales with the clock: the macros' figures are the grade's limits,
# and the logic's 45 mW at 1.0 GHz becomes 49.5 mW.
set logic_power_mw           49.5
set macro_power_mw           {fakeram_256x64 3.3 fakeram7_256x32 2.2 fakeregfile_128x64 2.2}
