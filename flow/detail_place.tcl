# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] padding.tcl]

set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

write_stage
