# ----------------------------------------------------------------------------
# check_clock_tree.tcl  Clock insertion and skew at SS, macros counted
# ----------------------------------------------------------------------------

set insertion_limit_ps 350.0
set skew_limit_ps      80.0
set port_plan_ps       30.0
set clock_name         clk

set layout      $::env(CHECK_DEF)
set report_path $::env(CHECK_REPORT)
set status      0

# A check that can't run fails, whatever stopped it.
proc cannot_check {reason} {
    foreach check {clock_insertion clock_skew port_arrival} {
        puts "$check: FAIL cannot check: $reason"
    }
    exit 2
}

# ----------------------------------------------------------------------------
# Layout and slow corner views
# ----------------------------------------------------------------------------
if {![file exists $layout]} {
    cannot_check "no layout $layout"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach liberty $::env(PNR_LIBERTY) {
    read_liberty $liberty
}
read_def $layout

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's own extraction for the slow corner is used for the layout that
# sign-off reads, when it is newer than that layout, the newest of its runs
# first. Otherwise the routed wires are extracted afresh. A layout without
# wires is timed from placement, and the figures say so.
set signoff_layout build/flow/final.def
set spef ""
foreach candidate [glob -nocomplain build/signoff/*/parasitics/SS.spef] {
    if {[file normalize $layout] ne [file normalize $signoff_layout]} break
    if {[file mtime $candidate] <= [file mtime $layout]} continue
    if {$spef eq "" || [file mtime $candidate] > [file mtime $spef]} {
        set spef $candidate
    }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "sign-off's $spef"
} elseif {$routed} {
    # The timer sees extracted parasitics only once they are read back.
    set spef [file join [file dirname $report_path] extracted.spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed layout"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, the layout being unrouted"
}

# Drivers without parasitics are allowed only where nothing loads them, such
# as the reserved bits of the completion words.
if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set loaded_unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            cannot_check "the annotation report names $name, which is neither pin nor port"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded_unannotated $name
        }
    }
    if {[llength $loaded_unannotated]} {
        cannot_check "[llength $loaded_unannotated] loaded nets have no parasitics, first [lindex $loaded_unannotated 0]"
    }
}

# ----------------------------------------------------------------------------
# Clock pins of registers and macros
# ----------------------------------------------------------------------------
# Arrivals are the late rising edge at SS with the derates of the constraints,
# in ps. Clock gates are part of the tree, not its sinks. A macro's write
# clock launches nothing, so the timer does not call it a register clock, and
# macro pins are taken by their Liberty clock attribute instead.
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

set sinks {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
set register_count [llength $sinks]

set macro_pins {}
set macros_without_clock {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
            lappend macro_pins [get_full_name $pin]
            incr found
        }
    }
    if {!$found} {
        lappend macros_without_clock [$inst getName]
    }
}
if {!$register_count} {
    cannot_check "no register is clocked by $clock_name"
}
if {[llength $macros_without_clock]} {
    cannot_check "macros without a clock pin: $macros_without_clock"
}

# Each pin keeps its late and early arrival. Insertion and skew are taken on
# the late arrivals, so the derate scales both ends alike. The spread from the
# earliest early arrival, which adds the derates, is shown beside them.
set late  {}
set early {}
set unclocked {}
foreach pin $sinks {
    set late_arrival  [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {$late_arrival eq "" || $early_arrival eq "" || abs($late_arrival) > 1e20 || abs($early_arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set late  [get_full_name $pin] [expr {$late_arrival * $time_scale}]
    dict set early [get_full_name $pin] [expr {$early_arrival * $time_scale}]
}
if {[llength $unclocked]} {
    cannot_check "[llength $unclocked] clock pins without an arrival, first [lindex $unclocked 0]"
}

set latest   [tcl::mathfunc::max {*}[dict values $late]]
set earliest [tcl::mathfunc::min {*}[dict values $late]]
set spread   [expr {$latest - [tcl::mathfunc::min {*}[dict values $early]]}]
set skew     [expr {$latest - $earliest}]
set pins     [format "%d register and %d macro clock pins of %s" $register_count [llength $macro_pins] $clock_name]

# Sign-off takes a pin's arrival midway between early and late.
set middle {}
foreach pin [dict keys $late] {
    dict set middle $pin [expr {([dict get $late $pin] + [dict get $early $pin]) / 2}]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]

set verdict [expr {$latest <= $insertion_limit_ps ? "PASS" : "FAIL"}]
puts [format "clock_insertion: %s %.1f ps latest arrival at SS over %s, limit %.0f ps (mean %.1f ps midway between early and late, parasitics %s)" \
    $verdict $latest $pins $insertion_limit_ps $mean $parasitics]
if {$verdict eq "FAIL"} {
    set status 1
}

set verdict [expr {$skew <= $skew_limit_ps ? "PASS" : "FAIL"}]
puts [format "clock_skew: %s %.1f ps between late arrivals from %.1f to %.1f ps, limit %.0f ps (%.1f ps from the earliest early arrival)" \
    $verdict $skew $earliest $latest $skew_limit_ps $spread]
if {$verdict eq "FAIL"} {
    set status 1
}

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------
# Registers that a clk port's path starts or ends at. Scan ports reach every
# flop and are left out. Sign-off's clocks check holds these registers to its
# own bar, so the plan's 30 ps is reported here and not judged.
proc ports_named {ports pattern} {
    set found {}
    foreach port $ports {
        if {[regexp "^($pattern)\\M" [get_full_name $port]]} {
            lappend found $port
        }
    }
    return $found
}
set port_inputs  [ports_named [all_inputs]  {cmp[0-3]_(valid|data)|(free|host|tx|cpu)_ready|rst_n}]
set port_outputs [ports_named [all_outputs] {cmp[0-3]_ready|(free|host|tx|cpu)_(valid|data)}]
set port_cells [dict create]
if {[llength $port_inputs]} {
    foreach cell [get_fanout -from $port_inputs -endpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}
if {[llength $port_outputs]} {
    foreach cell [get_fanin -to $port_outputs -startpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
}

set port_lines {}
set worst_port 0.0
foreach pin [dict keys $middle] {
    set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
    if {![dict exists $port_cells $cell]} continue
    set gap [expr {[dict get $middle $pin] - $mean}]
    lappend port_lines [list [expr {abs($gap)}] $pin [dict get $middle $pin] $gap]
    set worst_port [expr {max($worst_port, abs($gap))}]
}
if {![llength $port_lines]} {
    puts "port_arrival: FAIL cannot check: no register on a port path of $clock_name"
    set status [expr {max($status, 2)}]
} else {
    puts [format "port_arrival: REPORT %.1f ps worst of %d port registers from the mean arrival %.1f ps, plan %.0f ps (held by sign-off's clocks check)" \
        $worst_port [llength $port_lines] $mean $port_plan_ps]
}

# ----------------------------------------------------------------------------
# Report of every port register and macro clock pin
# ----------------------------------------------------------------------------
set report [open $report_path w]
puts $report "# Written by scripts/check_clock_tree.tcl from $layout, parasitics $parasitics."
puts $report [format "# %s: late arrivals from %.1f to %.1f ps, mean %.1f ps midway between early and late." $pins $earliest $latest $mean]
puts $report "# Arrivals below are midway between early and late, with their distance from the mean."
puts $report ""
puts $report "# Macro clock pins"
foreach pin [lsort $macro_pins] {
    set arrival [dict get $middle $pin]
    puts $report [format "%-72s %7.1f ps %+7.1f" $pin $arrival [expr {$arrival - $mean}]]
}
puts $report ""
puts $report "# Port registers, furthest from the mean first"
foreach line [lsort -real -decreasing -index 0 $port_lines] {
    lassign $line distance pin arrival gap
    puts $report [format "%-72s %7.1f ps %+7.1f" $pin $arrival $gap]
}
close $report

exit $status
