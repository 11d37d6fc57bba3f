# ----------------------------------------------------------------------------
# finish.tcl  Fill, supply connections and the final layout and netlist
# ----------------------------------------------------------------------------

set both_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fill cells close every row, so that each n-well reaches a tap. Decap
# cells are left out, since their metal can come too close to the routed
# wires.
filler_placement $fill_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_stage

set physical_only [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_only $::env(STAGE_OUTPUT).v
puts "finish: wrote $::env(STAGE_OUTPUT).v without taps and fill"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slacks finish
report_vt_mix finish
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt

# The modes as sign-off times them. Shift comes first, since the functional
# constraints then set both scan_en and test_mode again.
foreach sdc $::env(MODE_SDCS) {
    read_sdc $sdc
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    report_corner_slacks finish_$mode
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_${mode}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_${mode}_hold.txt
}
