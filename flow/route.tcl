# ----------------------------------------------------------------------------
# route.tcl  Antenna check and detailed route to zero violations
# ----------------------------------------------------------------------------

set both_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] reports.tcl]

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Guides from the global route that was judged
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_guides [file rootname $::env(STAGE_INPUT)].guide

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit states no antenna rules, so the check must find nothing. It runs
# all the same, so that a rule set with antenna values would be seen.
set antenna_nets [check_antennas -report_file $reports/route_antennas_global.txt]
puts "route: $antenna_nets antenna violations on the global routes"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc      $reports/route_drc.rpt \
    -droute_end_iter $droute_end_iteration \
    -verbose         1

set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antenna_nets antenna violations after detailed route"

set report     [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $violations routing violations"

write_stage

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The database is written first, since extraction drops the router's
# patches.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slacks route
report_vt_mix route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
