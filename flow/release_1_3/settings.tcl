# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the low-power drop-in with gated macro
#               clocks (release 1.3)
# ----------------------------------------------------------------------------
# Read after flow/settings.tcl, so a line here wins over 1.0's. One
# 'set name value' a line, since scripts/check_floorplan.py reads them too.
# The die, the pins, the macros, the grid and the repair margins are 1.0's.

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------
# Each macro clock pin is driven by a macro_clock_gate, which the tree stage
# hangs on the register tree in the place of 1.0's macro leaf buffer, and
# gives the low-Vt twin of its cell, as the tree's buffers are low Vt: twelve
# macros, the counters with a read and a write clock.
set macro_clock_gate             ICGx5_ASAP7_75t_R
set macro_clock_gate_tree        ICGx5_ASAP7_75t_L
set macro_clock_gate_clock_pin   CLK
set macro_clock_gate_output_pin  GCLK
set macro_clock_pin_count        14

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The constraints' fanout limit, which a tree net must keep once the gates
# join the nets of their nearest leaf buffers.
set clock_net_max_fanout         24

# How far from its macro pin a gate may find the tree net that feeds it
set macro_clock_gate_reach_um    40.0
set macro_clock_gate_rounds      4
