# ----------------------------------------------------------------------------
# verdict_engine_interfaces.sdc  Clock margins, port budgets and crossings of
#                                 the low-power drop-in with gated macro
#                                 clocks (release 1.3)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock margins and derates
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical Liberty view only, so they take twice the derate.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ----------------------------------------------------------------------------
# Port drivers, loads and design rules
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 150 [current_design]
set_max_fanout     24  [current_design]

# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Completion ports, clk
# ----------------------------------------------------------------------------
set completion_inputs  [get_ports {cmp*_valid cmp*_data[*]}]
set completion_outputs [get_ports {cmp*_ready}]
set_input_delay  {*}$core_arrival -max 400 $completion_inputs
set_input_delay  {*}$core_arrival -min 0   $completion_inputs
set_output_delay {*}$core_arrival -max 400 $completion_outputs
set_output_delay {*}$core_arrival -min 0   $completion_outputs

# ----------------------------------------------------------------------------
# Dispatch ports, clk
# ----------------------------------------------------------------------------
set dispatch_inputs  [get_ports {free_ready host_ready tx_ready cpu_ready}]
set dispatch_outputs [get_ports {free_valid free_data[*] host_valid host_data[*] tx_valid tx_data[*] cpu_valid cpu_data[*]}]
set_input_delay  {*}$core_arrival -max 500 $dispatch_inputs
set_input_delay  {*}$core_arrival -min 0   $dispatch_inputs
set_output_delay {*}$core_arrival -max 500 $dispatch_outputs
set_output_delay {*}$core_arrival -min 0   $dispatch_outputs

# ----------------------------------------------------------------------------
# APB, pclk
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan, clk chains and one pclk chain
# ----------------------------------------------------------------------------
# Chain 31 holds the pclk registers, so its ports count from pclk. test_mode
# is held by case analysis in both modes and needs no delay.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports [concat $core_scan_inputs scan_en]]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay  {*}$core_arrival -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0            $core_scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0            $core_scan_outputs

set apb_scan_inputs  [get_ports {scan_in[31] scan_en}]
set apb_scan_outputs [get_ports {scan_out[31]}]
set_input_delay  {*}$apb_arrival -max $scan_budget -add_delay $apb_scan_inputs
set_input_delay  {*}$apb_arrival -min 0            -add_delay $apb_scan_inputs
set_output_delay {*}$apb_arrival -max $scan_budget $apb_scan_outputs
set_output_delay {*}$apb_arrival -min 0            $apb_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n is asynchronous and enters a two-flop synchroniser. Its path is bounded
# to one core period, and a hold check against clk has no meaning for it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters a two-flop synchroniser on pclk. It gets
# the same bound, one core period, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# APB bridge crossings between pclk and clk
# ----------------------------------------------------------------------------
# The bridge holds address, data and read data in registers that stay still
# while a toggle crosses a two-flop synchroniser. The clocks are asynchronous,
# so each direction is bounded to one core period and has no hold check.
set apb_registers  [all_registers -clock pclk]
set core_registers [all_registers -clock clk]
set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers

# The acknowledge toggle and the read data cross back the same way.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers
