# ----------------------------------------------------------------------------
# macro_gate_timing.tcl  Macro clock gates: delay, slew and enable checks
# ----------------------------------------------------------------------------
# One mode at one corner a session, with that corner's sign-off parasitics
# and the views that PNR_LIBERTY names.

set spef        $::env(GATES_SPEF)
set label       $::env(GATES_LABEL)
set report_path $::env(GATES_REPORT)

proc cannot_report {reason} {
    puts "macro_gate_timing: FAIL $::label: $reason"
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

# ----------------------------------------------------------------------------
# Gates that drive a macro clock pin
# ----------------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend gates [list $inst $iterm]
        }
    }
}
if {![llength $gates]} {
    cannot_report "no clock gate drives a macro clock pin"
}

proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first "^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 5}] end] %f:%f early late] != 2} {
        cannot_report "no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc worst_slack {pin kind} {
    set found [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if {![llength $found]} {
        return ""
    }
    return [get_property [lindex $found 0] slack]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path w]
puts $report "$label: [file tail $::env(FLOW_SDC)], parasitics [file normalize $spef]"
puts $report [format "%-62s %-20s %9s %9s %9s %9s %9s" \
    "macro clock pin" "gate" "clock ps" "delay ps" "slew ps" "setup ps" "hold ps"]
set worst_setup ""
set worst_hold  ""
set worst_slew  0.0
foreach entry $gates {
    lassign $entry gate iterm
    set gate_name  [$gate getName]
    set clock_pin  [get_pins $gate_name/CLK]
    set enable_pin [get_pins $gate_name/ENA]
    set macro_pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]

    set clock_arrival [rise_arrival $clock_pin]
    set delay         [expr {[rise_arrival $macro_pin] - $clock_arrival}]
    set slew          [get_property $macro_pin slew_max]
    set setup         [worst_slack $enable_pin max]
    set hold          [worst_slack $enable_pin min]
    if {$setup eq "" || $hold eq ""} {
        cannot_report "the enable of $gate_name is not timed"
    }
    foreach {name value kind} [list worst_setup $setup min worst_hold $hold min worst_slew $slew max] {
        set current [set $name]
        if {$current eq "" || ($kind eq "min" && $value < $current) || ($kind eq "max" && $value > $current)} {
            set $name $value
        }
    }
    puts $report [format "%-62s %-20s %9.1f %9.1f %9.1f %9.1f %9.1f" \
        [get_full_name $macro_pin] [[$gate getMaster] getName] $clock_arrival $delay $slew $setup $hold]
}
close $report
puts [format "macro_gate_timing: %s, %d gates, enable setup %+.1f ps, enable hold %+.1f ps, slew at the macro pins %.1f ps at most" \
    $label [llength $gates] $worst_setup $worst_hold $worst_slew]
