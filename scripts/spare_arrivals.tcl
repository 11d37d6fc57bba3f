# ----------------------------------------------------------------------------
# spare_arrivals.tcl  Spare flop clock arrivals against the registers
# ----------------------------------------------------------------------------
# Each spare flop's clock arrival at SS, midway between early and late, with
# the sign-off parasitics of the routed layout, against the window of the
# design's own registers. Fails when a spare flop lies outside the window.

set spef        $::env(ARRIVALS_SPEF)
set report_path $::env(ARRIVALS_REPORT)

proc cannot_report {reason} {
    puts "spare_arrivals: FAIL cannot report: $reason"
    exit 2
}

foreach input [list $::env(STAGE_INPUT) $spef $::env(FLOW_SDC)] {
    if {![file exists $input]} {
        cannot_report "no file $input"
    }
}

set ::clock_tree_built 1
set both_corners 1
source [file join [file dirname [info script]] .. flow read_design.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
read_spef $spef
set_propagated_clock [all_clocks]

# Registers of the design and spare flops
set spares    {}
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [clock_pin_arrival $pin clk slow]
    if {$arrival eq ""} continue
    if {[string match "${spare_prefix}*" [get_full_name $cell]]} {
        lappend spares [list [get_full_name $cell] $arrival]
    } elseif {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        lappend registers $arrival
    }
}
if {![llength $spares] || ![llength $registers]} {
    cannot_report "[llength $spares] spare flops and [llength $registers] registers on clk"
}
set early [tcl::mathfunc::min {*}$registers]
set late  [tcl::mathfunc::max {*}$registers]
# A bad case may close the window from above.
if {[info exists ::env(ARRIVALS_LATE_PS)]} {
    set late $::env(ARRIVALS_LATE_PS)
}
set mean  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

# Report
set outside 0
set report [open $report_path w]
puts $report "# Written by scripts/spare_arrivals.tcl from $::env(STAGE_INPUT), parasitics $spef, slow corner."
puts $report [format "# %d registers of clk from %.1f to %.1f ps, mean %.1f ps; arrivals midway between early and late." \
    [llength $registers] $early $late $mean]
foreach entry [lsort -index 0 $spares] {
    lassign $entry name arrival
    set inside [expr {$arrival >= $early && $arrival <= $late}]
    if {!$inside} {
        incr outside
    }
    puts $report [format "%-28s %7.1f ps %+7.1f%s" $name $arrival [expr {$arrival - $mean}] [expr {$inside ? "" : "  OUTSIDE"}]]
}
close $report
set times [lmap entry $spares {lindex $entry 1}]
puts [format "spare_arrivals: %s %d spare flops from %.1f to %.1f ps, registers' window %.1f to %.1f ps (mean %.1f ps), %d outside, report %s" \
    [expr {$outside ? "FAIL" : "PASS"}] [llength $spares] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    $early $late $mean $outside $report_path]
exit [expr {$outside ? 1 : 0}]
