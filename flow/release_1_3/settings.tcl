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
# hangs on the register tree in the place of 1.0's macro leaf buffer: twelve
# macros, the counters with a read and a write clock. The stage gives each
# gate the SLVT twin of its cell, 47 ps into a macro pin at SS against 57 ps
# in LVT and 35 ps for 1.0's BUFx12f leaf.
set macro_clock_gate             ICGx5_ASAP7_75t_R
set macro_clock_gate_tree        ICGx5_ASAP7_75t_SL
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
set macro_clock_gate_rounds      6
set macro_clock_gates_per_net    2
set macro_clock_gates_per_upper_net 1
