# ----------------------------------------------------------------------------
# verdict_engine_shift.sdc  Scan shift mode constraints of the low-power
#                           drop-in with gated macro clocks (release 1.3),
#                           in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode holds the synchronised resets inactive so that the chains shift.
# scan_en stays free and is timed as an input, which covers shift and capture.
set_case_analysis 1 [get_ports test_mode]

set scan_budget 5000

source [file join [file dirname [info script]] verdict_engine_interfaces.sdc]
