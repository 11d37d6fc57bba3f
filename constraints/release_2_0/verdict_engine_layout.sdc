# ----------------------------------------------------------------------------
# verdict_engine_layout.sdc  Layout constraints of the derivative with a
#                            32-entry window (release 2.0) from the clock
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

# ----------------------------------------------------------------------------
# Scan outputs at the dispatch figure
# ----------------------------------------------------------------------------
# Functional sign-off times the scan outputs at the dispatch figure, so the
# flow repairs them against it too, as the 1,100 MHz grade's layout
# constraints do. scan_en and the scan inputs keep the whole period:
# functional sign-off holds them at 0, and a budget on scan_en would make its
# tree fast against the hold that shift needs.
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$apb_arrival  -max 500 $apb_scan_outputs
