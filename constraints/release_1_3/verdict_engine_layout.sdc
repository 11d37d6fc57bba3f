# ----------------------------------------------------------------------------
# verdict_engine_layout.sdc  Layout constraints of the low-power drop-in with
#                            gated macro clocks (release 1.3) from the clock
#                            tree on
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional clocks with scan_en left free. Repair after the tree then also
# pads the short QN to SI paths of the chains, which sign-off checks for hold
# in shift mode, and buffers scan_en within one core period.
set_case_analysis 0 [get_ports test_mode]

# The scan ports carry data only in shift mode, at a tenth of the core clock,
# so they take the whole core period here.
set scan_budget 0

source [file join [file dirname [info script]] verdict_engine_interfaces.sdc]
