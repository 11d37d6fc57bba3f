# ----------------------------------------------------------------------------
# verdict_engine_layout.sdc  Layout constraints of the 1,100 MHz grade
#                            (release 1.2) from the clock tree on
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 909
create_clock -name clk  -period $core_period [get_ports clk]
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
# Functional sign-off times the scan outputs at the dispatch figure, which a
# chain's last flop far from the south edge misses at 909 ps unless the flow
# repairs it. They take that figure here too. scan_en and the scan inputs
# keep the whole period: functional sign-off holds them at 0, and a budget
# on scan_en would make its tree fast against the hold that shift needs.
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$apb_arrival  -max 500 $apb_scan_outputs

# ----------------------------------------------------------------------------
# scan_en between the clocks
# ----------------------------------------------------------------------------
# scan_en has a delay on clk and one on pclk. At the grade's 909 ps against
# pclk's 10 ns the two clocks' edges come within 1 ps of each other, so for
# setup the delay on one clock leaves no window at the registers of the
# other. These constraints serve the flow alone: in shift both clocks run at
# 10 ns and sign-off times scan_en on each, and in func scan_en is held at 0.
# Setup is therefore timed here against the delay on the register's own
# clock. Hold keeps both delays, as in shift, where the delay on pclk, whose
# registers are clocked about 150 ps before clk's, reaches the clk registers.
set_false_path -setup -from [get_clocks clk]  -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -setup -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
