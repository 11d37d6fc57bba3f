# ----------------------------------------------------------------------------
# verdict_engine_func.sdc  Functional mode constraints of the low-power
#                          drop-in with gated macro clocks (release 1.3),
#                          in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode, so neither enable switches here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan ports carry no data in this mode. They keep the dispatch budget so
# that every port stays timed.
set scan_budget 500

source [file join [file dirname [info script]] verdict_engine_interfaces.sdc]
