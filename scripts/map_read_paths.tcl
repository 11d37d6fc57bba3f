# ----------------------------------------------------------------------------
# map_read_paths.tcl  Map entry valid bit into each output FIFO
# ----------------------------------------------------------------------------

set release     $::env(PATHS_RELEASE)
set spef        $::env(PATHS_SPEF)
set report_path $::env(PATHS_REPORT)

# A report that can't be made stops the target, whatever stopped it.
proc cannot_report {reason} {
    puts "map_read_paths: FAIL $::release: $reason"
    exit 2
}

foreach input [list $::env(STAGE_INPUT) $spef $::env(FLOW_SDC)] {
    if {![file exists $input]} {
        cannot_report "no file $input"
    }
}

# ----------------------------------------------------------------------------
# Layout, slow corner and sign-off parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow read_design.tcl]
read_spef $spef

# ----------------------------------------------------------------------------
# Worst setup path from bit 31 of either map into each FIFO
# ----------------------------------------------------------------------------
# Bit 31 is the entry's valid bit, which chooses the output of a redirect in
# the decide stage. A FIFO that it does not reach is reported as such.
set valid_bits [get_pins {u_map_lookup.u_device_map.u_macro/rd_out[31] u_map_lookup.u_cpu_map.u_macro/rd_out[31]}]
if {[llength $valid_bits] != 2} {
    cannot_report "[llength $valid_bits] map valid bits found, not 2"
}

# PATHS_MORE adds the statistics unit, whose class bit 0 the map read
# reaches when a miss is counted by the ready bit of its map (release 1.5).
set groups {free host tx cpu}
if {[info exists ::env(PATHS_MORE)]} {
    lappend groups {*}$::env(PATHS_MORE)
}
set report [open $report_path w]
puts $report "Release $release, slow corner, func constraints, parasitics [file normalize $spef]"
foreach fifo $groups {
    if {$fifo eq "statistics"} {
        set cells [get_cells -quiet "u_statistics.*"]
    } else {
        set cells [get_cells -quiet "u_action_dispatch.u_${fifo}_fifo.*"]
    }
    if {![llength $cells]} {
        cannot_report "no cells of the $fifo FIFO"
    }
    set ends [find_timing_paths -through $valid_bits -to $cells -path_delay max -group_path_count 1]
    set label [expr {$fifo eq "statistics" ? "statistics unit" : "$fifo FIFO"}]
    if {![llength $ends]} {
        puts "map_read_paths: $release $label, no path"
        puts $report "\n$label: no path from the map valid bits"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts [format "map_read_paths: %s %s, slack %.1f ps at %s" $release $label $slack $endpoint]
    puts $report "\n$label"
    close $report
    report_checks -through $valid_bits -to $cells -path_delay max -fields {slew cap fanout} -digits 1 >> $report_path
    set report [open $report_path a]
}
close $report

# ----------------------------------------------------------------------------
# Every endpoint reached
# ----------------------------------------------------------------------------
# With PATHS_EVERY, each endpoint that the valid bits reach is listed with its
# worst setup slack, after the worst paths above.
if {[info exists ::env(PATHS_EVERY)]} {
    set ends [find_timing_paths -through $valid_bits -path_delay max -group_path_count 5000 -endpoint_path_count 1]
    set report [open $report_path a]
    puts $report "\nEvery endpoint reached from the map valid bits, worst setup slack"
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        puts $report [format "%8.1f ps  %s" $slack $endpoint]
        regexp {^([^.]+(?:\.u_[a-z]+_fifo)?)} $endpoint -> unit
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
    }
    close $report
    set units {}
    foreach unit [lsort [dict keys $worst]] {
        lappend units [format "%s %.1f" $unit [dict get $worst $unit]]
    }
    puts "map_read_paths: $release [llength $ends] endpoints reached; worst by unit [join $units {, }] ps"
}
