# ----------------------------------------------------------------------------
# reports.tcl  Stage figures: clock arrivals, slack by corner, Vt mix
# ----------------------------------------------------------------------------

# Arrival of a clock pin's rising edge at one corner, midway between early
# and late, as sign-off takes it. Empty where the clock does not arrive.
proc clock_pin_arrival {pin clock_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Registers that a port's path starts or ends at. Scan ports are left out,
# since scan_en reaches every flop.
proc port_registers {input_ports output_ports} {
    set registers {}
    foreach cell [get_fanout -from $input_ports -endpoints_only -only_cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $output_ports -startpoints_only -only_cells] {
        dict set registers [get_full_name $cell] 1
    }
    return [dict keys $registers]
}

# Insertion, skew and mean over the flops of a clock at each corner, the
# macros' clock pins and the port registers against that mean. Lines that
# start with the stage name carry the figures into the make log.
proc report_clock_arrivals {stage clock_name input_ports output_ports report_path} {
    set macro_masters [dict create]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                dict set macro_masters [$master getName] 1
            }
        }
    }
    set port_set [dict create]
    foreach name [port_registers $input_ports $output_ports] {
        dict set port_set $name 1
    }
    set report [open $report_path w]
    foreach corner {slow fast} {
        set flops  {}
        set macros {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set arrival [clock_pin_arrival $pin $clock_name $corner]
            if {$arrival eq ""} continue
            if {[dict exists $macro_masters [get_property $cell ref_name]]} {
                lappend macros [list [get_full_name $pin] $arrival]
            } elseif {![string match ICG* [get_property $cell ref_name]]} {
                lappend flops [list [get_full_name $cell] $arrival]
            }
        }
        if {![llength $flops]} {
            error "$stage: no register of $clock_name has a clock arrival at the $corner corner"
        }
        set times   [lmap entry $flops { lindex $entry 1 }]
        set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set latest  [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        puts [format "%s: %s %s corner, %d flops, insertion %.1f ps, skew %.1f ps, mean %.1f ps" \
            $stage $clock_name $corner [llength $flops] $latest [expr {$latest - $earliest}] $mean]
        puts $report [format "%s corner: %d flops, earliest %.1f, latest %.1f, mean %.1f ps" \
            $corner [llength $flops] $earliest $latest $mean]

        set worst_port 0.0
        set port_lines {}
        foreach entry $flops {
            lassign $entry name arrival
            if {![dict exists $port_set $name]} continue
            set gap [expr {$arrival - $mean}]
            lappend port_lines [list $gap $name $arrival]
            set worst_port [expr {max($worst_port, abs($gap))}]
        }
        puts [format "%s: %s %s corner, %d port registers, worst %.1f ps from the mean" \
            $stage $clock_name $corner [llength $port_lines] $worst_port]
        puts $report "  port registers, furthest from the mean first"
        foreach line [lrange [lsort -real -decreasing -index 0 [lmap line $port_lines { lreplace $line 0 0 [expr {abs([lindex $line 0])}] }]] 0 19] {
            lassign $line gap name arrival
            puts $report [format "    %-70s %7.1f ps  %+6.1f" $name $arrival [expr {$arrival - $mean}]]
        }

        set worst_macro 0.0
        puts $report "  macro clock pins"
        foreach entry [lsort -index 0 $macros] {
            lassign $entry name arrival
            set worst_macro [expr {max($worst_macro, abs($arrival - $mean))}]
            puts $report [format "    %-70s %7.1f ps  %+6.1f" $name $arrival [expr {$arrival - $mean}]]
        }
        puts [format "%s: %s %s corner, %d macro clock pins, worst %.1f ps from the mean" \
            $stage $clock_name $corner [llength $macros] $worst_macro]
    }
    close $report
}

# Worst setup and hold slack of each corner over all path groups, and the
# total negative setup slack. Lines start with the stage name for the log.
proc report_corner_slacks {stage} {
    foreach corner {slow fast} {
        set worst {}
        foreach delay {max min} {
            with_output_to_variable text { report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 }
            set slacks {}
            foreach line [split $text \n] {
                if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
                    lappend slacks $slack
                }
            }
            if {![llength $slacks]} {
                error "$stage: no $delay paths at the $corner corner"
            }
            lappend worst [tcl::mathfunc::min {*}$slacks]
        }
        puts [format "%s: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner {*}$worst]
    }
    with_output_to_variable text { report_tns -digits 1 }
    puts "$stage: [string trim $text]"
}

# Share of instances in each threshold flavour. The specification caps SLVT
# at 32% of instances, and the plan keeps it under 25%.
proc report_vt_mix {stage} {
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $total \
        [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
        [expr {100.0 * [dict get $counts SL] / $total}]]
}
