# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the derivative with a 32-entry window
#               (release 2.0)
# ----------------------------------------------------------------------------
# Read after flow/settings.tcl, so a line here wins over 1.0's. One
# 'set name value' a line, since scripts/check_floorplan.py reads them too.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The floorplan finds each kind by its master and checks its count and size.
set bank_master              fakeram7_128x64
set bank_size                {16.720 21.600}
set map_master               fakeram7_256x32
set map_size                 {8.360 42.000}
set counter_master           fakeregfile_128x64
set counter_size             {8.360 33.600}

# ----------------------------------------------------------------------------
# Power grid estimate
# ----------------------------------------------------------------------------
# Each 128x64 bank is taken at 2 mW, as the specification's limits hold.
set macro_power_mw           {fakeram7_128x64 2.0 fakeram7_256x32 2.0 fakeregfile_128x64 2.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Free length at each corner of an edge, inside the core margin
set pin_corner_um            5.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die that the floorplan stage derived from the derivative's first
# synthesised netlist, at 52% after the scan swap and 1.4 to 1 (run 017):
# cells 3,990.3 um2, scan swap +522.0 um2, taps 106.3 um2 by estimate, macros
# 4,153.2 um2, core 154.116 x 109.350 um, 51.90% with the taps placed. From
# here on the die is this figure, so a change of the synthesis settings does
# not move it; the floorplan check holds the start at 52% within one point.
set die_width_um             156.276
set die_height_um            111.510

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A net of the tree drives at most this many pins, the constraints' fanout
# limit, when the macros' clock buffers join it.
set clock_net_max_fanout     24
