# ----------------------------------------------------------------------------
# statistics_paths.tcl  The counter macros' read-modify-write paths at SS
# ----------------------------------------------------------------------------
# The worst setup path from each counter macro's read data into its bypass
# register and into its own write data, on a routed layout with the slow
# corner parasitics of its sign-off run and the constraints that FLOW_SDC
# names. Each line gives the slack, the launch and capture clock arrivals,
# the cells of the data path by threshold voltage and the buffers on it.

set spef        $::env(PATHS_SPEF)
set label       $::env(PATHS_LABEL)
set report_path $::env(PATHS_REPORT)

proc cannot_report {reason} {
    puts "statistics_paths: FAIL $::label: $reason"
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

foreach counter {packets bytes} {
    set macro   "u_statistics.u_${counter}.u_macro"
    set reads   [get_pins -quiet "$macro/rdata_out*"]
    set writes  [get_pins -quiet "$macro/wdata_in*"]
    set bypass  [get_pins -quiet "u_statistics.${counter}_last*/D"]
    if {![llength $reads] || ![llength $writes] || ![llength $bypass]} {
        cannot_report "no read data, write data or bypass register of the $counter counter"
    }
    foreach {kind ends} [list bypass $bypass write $writes] {
        set found [find_timing_paths -from $reads -to $ends -path_delay max -group_path_count 1]
        if {![llength $found]} {
            cannot_report "no path from the $counter macro to its $kind endpoints"
        }
        set end [lindex $found 0]
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        # The path's text gives both clock arrivals and the data path's cells.
        with_output_to_variable text {
            report_checks -from $reads -to $ends -path_delay max -digits 1
        }
        set network [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
        if {[llength $network] != 4} {
            cannot_report "no launch and capture clock arrivals in the $counter $kind path"
        }
        set launch  [lindex $network 1]
        set capture [lindex $network 3]
        set cells   [regexp -all -inline {\(([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\)} $text]
        set counts  [dict create L 0 R 0 SL 0]
        set buffers 0
        foreach {all master} $cells {
            regexp {_75t_(L|R|SL)$} $master -> vt
            dict incr counts $vt
            if {[regexp {^(BUF|HB)} $master]} {
                incr buffers
            }
        }
        set line [format "statistics_paths: %s %s to %s: slack %.1f ps at %s, launch clock %.1f ps, capture clock %.1f ps (%+.1f), %d cells (SLVT %d, LVT %d, RVT %d), %d buffers" \
            $label $counter $kind $slack $endpoint $launch $capture [expr {$capture - $launch}] \
            [expr {[llength $cells] / 2}] [dict get $counts SL] [dict get $counts L] [dict get $counts R] $buffers]
        puts $line
        set report [open $report_path a]
        puts $report "\n$line\n$text"
        close $report
    }
}
