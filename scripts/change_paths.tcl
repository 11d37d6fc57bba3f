# ----------------------------------------------------------------------------
# change_paths.tcl  Worst paths through a change's nets at one corner
# ----------------------------------------------------------------------------
# Setup and hold through the drivers of the change's nets, and at the data
# pins of the registers that the change takes, in the func mode with the
# sign-off parasitics of one corner (PATHS_CORNER slow or fast, with the
# Liberty of that corner in PNR_LIBERTY). The change's nets stand one a line
# in CHANGE_NETS, the registers in CHANGE_REGISTERS.

set corner      $::env(PATHS_CORNER)
set spef        $::env(PATHS_SPEF)
set report_path $::env(PATHS_REPORT)

proc cannot_report {reason} {
    puts "change_paths: FAIL $::corner: $reason"
    exit 2
}

foreach input [list $::env(STAGE_INPUT) $spef $::env(FLOW_SDC) $::env(CHANGE_NETS)] {
    if {![file exists $input]} {
        cannot_report "no file $input"
    }
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow read_design.tcl]
read_spef $spef

# ----------------------------------------------------------------------------
# Driver pins of the change's nets
# ----------------------------------------------------------------------------
set pins {}
set stream [open $::env(CHANGE_NETS)]
foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        cannot_report "no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
close $stream
if {![llength $pins]} {
    cannot_report "no driver on the change's nets"
}

set report [open $report_path w]
puts $report "Corner $corner, func constraints, parasitics [file normalize $spef]"
close $report
foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        cannot_report "no $delay path through the change"
    }
    set end [lindex $ends 0]
    puts [format "change_paths: %s %s through the change, slack %.1f ps at %s" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    report_checks -through $pins -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_path
}

# ----------------------------------------------------------------------------
# Registers taken by the change
# ----------------------------------------------------------------------------
foreach register $::env(CHANGE_REGISTERS) {
    foreach delay {max min} {
        set ends [find_timing_paths -to [get_pins $register/D] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            cannot_report "no $delay path to $register/D"
        }
        puts [format "change_paths: %s %s at %s/D, slack %.1f ps from %s" $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $register [get_property [lindex $ends 0] slack] \
            [get_full_name [get_property [lindex $ends 0] startpoint]]]
        report_checks -to [get_pins $register/D] -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report_path
    }
}
