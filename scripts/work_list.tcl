# ----------------------------------------------------------------------------
# work_list.tcl  Setup endpoints under a slack bound, with their start points
# ----------------------------------------------------------------------------
# Reads a routed layout with the slow-corner parasitics of its sign-off run,
# at the slow corner with the constraints that FLOW_SDC names, and writes one
# line for each endpoint whose worst setup path has less than
# WORK_SLACK_BOUND_PS of slack: slack, endpoint, start point and the endpoint's clock.

set spef        $::env(WORK_SPEF)
set bound       $::env(WORK_SLACK_BOUND_PS)
set report_path $::env(WORK_REPORT)

proc cannot_report {reason} {
    puts "work_list: FAIL $reason"
    exit 2
}

foreach input [list $::env(STAGE_INPUT) $spef $::env(FLOW_SDC)] {
    if {![file exists $input]} {
        cannot_report "no file $input"
    }
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow read_design.tcl]
read_spef $spef

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
set report [open $report_path w]
puts $report "# Written by scripts/work_list.tcl: [file tail $::env(STAGE_INPUT)], [file normalize $spef],"
puts $report "# [file normalize $::env(FLOW_SDC)], slow corner, setup endpoints under $bound ps of slack."
puts $report "# slack_ps\tendpoint\tstartpoint\tclock"
set count 0
foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set start [get_property $end startpoint]
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $report [format "%.1f\t%s\t%s\t%s" $slack $endpoint [get_full_name $start] $group]
    incr count
}
close $report
puts "work_list: $count endpoints under $bound ps of slack in [file tail $report_path]"
