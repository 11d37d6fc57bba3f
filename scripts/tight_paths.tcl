# ----------------------------------------------------------------------------
# tight_paths.tcl  The plan's three tight paths at SS
# ----------------------------------------------------------------------------
# The worst setup path of each class on a routed layout, with the slow corner
# parasitics of its sign-off run and the constraints that FLOW_SDC names.

set spef        $::env(PATHS_SPEF)
set label       $::env(PATHS_LABEL)
set report_path $::env(PATHS_REPORT)

proc cannot_report {reason} {
    puts "tight_paths: FAIL $::label: $reason"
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

set report [open $report_path w]
puts $report "$label: slow corner, [file tail $::env(FLOW_SDC)], parasitics [file normalize $spef]"
close $report

# Class, start points, end points
set tracker_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[string match u_reorder_tracker.* [get_full_name $pin]]} {
        lappend tracker_clocks $pin
    }
}
set classes [list \
    "statistics add and bypass" \
        [get_pins -quiet {u_statistics.u_packets.u_macro/rdata_out* u_statistics.u_bytes.u_macro/rdata_out*}] \
        [get_pins -quiet {u_statistics.packets_last*/D u_statistics.bytes_last*/D u_statistics.u_packets.u_macro/wdata_in* u_statistics.u_bytes.u_macro/wdata_in*}] \
    "bank read into the record register" \
        [get_pins -quiet {u_record_store.g_bank*.u_record_bank.*.u_macro/rd_out*}] \
        [all_registers -data_pins] \
    "head select and release arbiter" \
        $tracker_clocks \
        [get_pins -quiet {u_reorder_tracker.g_head*.head*/D u_reorder_tracker.granted_queue*/D}]]

foreach {class starts ends} $classes {
    if {![llength $starts] || ![llength $ends]} {
        cannot_report "no start or end points for the $class"
    }
    set found [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {![llength $found]} {
        cannot_report "no path for the $class"
    }
    set end [lindex $found 0]
    set slack [get_property $end slack]
    set startpoint [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    with_output_to_variable text {
        report_checks -from $starts -to $ends -path_delay max -digits 1
    }
    set arrival [regexp -inline {([-0-9.]+)\s+data arrival time} $text]
    if {![llength $arrival]} {
        cannot_report "no data arrival in the path of the $class"
    }
    set line [format "tight_paths: %s %s: slack %.1f ps, data arrival %.1f ps, from %s to %s" \
        $label $class $slack [lindex $arrival 1] $startpoint $endpoint]
    puts $line
    set report [open $report_path a]
    puts $report "\n$line\n$text"
    close $report
}
