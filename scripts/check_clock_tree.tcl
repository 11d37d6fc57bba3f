# ----------------------------------------------------------------------------
# check_clock_tree.tcl  Clock insertion and OCV skew at SS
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
# A routed layout is timed on sign-off's own extraction for the slow corner,
# the newest that is newer than the layout, so that one layout gives one
# figure. The project's extraction with the same rules differs only where it
# leaves out the via resistance, which neither the kit's LEF nor its rules
# hold. A layout without wires is timed from placement, and the figures say so.
# A layout other than the release's names its own sign-off folder. Release
# 1.0's is its own too: with the derivative signed off beside it, a glob over
# every folder took the derivative's newer parasitics.
set signoff_layout build/flow/final.def
set signoff_runs   build/signoff/verdict_engine
if {[info exists ::env(CHECK_SIGNOFF_LAYOUT)]} {
    set signoff_layout $::env(CHECK_SIGNOFF_LAYOUT)
    set signoff_runs   $::env(CHECK_SIGNOFF_DIR)
}
set spef ""
foreach candidate [glob -nocomplain $signoff_runs/parasitics/SS.spef] {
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
    cannot_check "no slow-corner parasitics of sign-off newer than the routed layout $layout, so run sign-off first"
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

# Each pin keeps its late and early arrival. Insertion is the latest late
# arrival, and the spread of the late arrivals is shown beside the skew.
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
set spread   [expr {$latest - $earliest}]
set pins     [format "%d register and %d macro clock pins of %s" $register_count [llength $macro_pins] $clock_name]

# ----------------------------------------------------------------------------
# Skew with on-chip variation
# ----------------------------------------------------------------------------
# For two sinks the skew is the late arrival of one less the early arrival of
# the other, less the derate difference up to the last tree pin that both
# share (common-path pessimism removal). Each sink's path is walked up to the
# clock port through buffers, inverters and clock gates, and the worst pair
# is found at every branching pin from the latest and earliest arrivals of its
# branches.
proc arrival_of {pin edge bound} {
    set value [get_property $pin arrival_${bound}_$edge]
    if {$value eq "" || abs($value) > 1e20} {
        cannot_check "no $bound $edge arrival at [get_full_name $pin]"
    }
    return [expr {$value * $::time_scale}]
}

# The pin that drives a tree pin's net, and the edge there
proc tree_parent {pin edge} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        cannot_check "clock pin [get_full_name $pin] is on no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports] != 1} {
            cannot_check "net [get_full_name $net] has no driver"
        }
        return [list port [lindex $ports 0] $edge]
    }
    if {[llength $drivers] != 1} {
        cannot_check "net [get_full_name $net] has [llength $drivers] drivers"
    }
    return [list pin [lindex $drivers 0] $edge]
}

# The clock input of a tree cell, and whether the cell inverts
proc tree_cell_input {driver} {
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        return [list [get_pins [get_full_name $cell]/CLK] 0]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
        cannot_check "tree cell [get_full_name $cell] ($master) is neither a buffer, an inverter nor a clock gate"
    }
    return [list [lindex $inputs 0] [string match INV* $master]]
}

set parent_of {}
set node_edge {}
set node_object {}
set children {}
foreach sink [dict keys $late] {
    set node   "sink:$sink"
    set object [get_pins $sink]
    set edge   rise
    while {1} {
        lassign [tree_parent $object $edge] kind driver driver_edge
        set parent "$kind:[get_full_name $driver]"
        dict set parent_of $node $parent
        dict lappend children $parent $node
        if {[dict exists $node_edge $parent]} break
        dict set node_edge $parent $driver_edge
        dict set node_object $parent $driver
        if {$kind eq "port"} break

        # Through the tree cell to its clock input
        lassign [tree_cell_input $driver] object inverts
        set edge [expr {$inverts ? ($driver_edge eq "rise" ? "fall" : "rise") : $driver_edge}]
        set node "input:[get_full_name $object]"
        dict set parent_of $parent $node
        dict lappend children $node $parent
        if {[dict exists $node_edge $node]} break
        dict set node_edge $node $edge
        dict set node_object $node $object
    }
}

# Latest and earliest arrival below each tree pin, deepest pins first
proc depth_of {node} {
    set depth 0
    while {[dict exists $::parent_of $node]} {
        set node [dict get $::parent_of $node]
        incr depth
    }
    return $depth
}
set order {}
foreach node [dict keys $children] {
    lappend order [list [depth_of $node] $node]
}
set worst_ocv -1e30
set worst_pair {}
set below_late  {}
set below_early {}
foreach sink [dict keys $late] {
    dict set below_late  "sink:$sink" [list [dict get $late $sink] $sink]
    dict set below_early "sink:$sink" [list [dict get $early $sink] $sink]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
    set node [lindex $entry 1]
    set branches [lsort -unique [dict get $children $node]]
    set lates  [lsort -real -decreasing -index 0 [lmap branch $branches {list {*}[dict get $below_late $branch] $branch}]]
    set earlys [lsort -real -increasing -index 0 [lmap branch $branches {list {*}[dict get $below_early $branch] $branch}]]
    dict set below_late  $node [lrange [lindex $lates 0] 0 1]
    dict set below_early $node [lrange [lindex $earlys 0] 0 1]
    if {[llength $branches] < 2} continue

    # Latest of one branch against the earliest of another
    lassign [lindex $lates 0] late_time late_sink late_branch
    lassign [lindex $earlys 0] early_time early_sink early_branch
    if {$late_branch eq $early_branch} {
        lassign [lindex $lates 1] second_late second_late_sink
        lassign [lindex $earlys 1] second_early second_early_sink
        if {$second_late - $early_time > $late_time - $second_early} {
            set late_time $second_late
            set late_sink $second_late_sink
        } else {
            set early_time $second_early
            set early_sink $second_early_sink
        }
    }
    if {[string match port:* $node]} {
        set credit 0.0
    } else {
        set object [dict get $node_object $node]
        set edge   [dict get $node_edge $node]
        set credit [expr {[arrival_of $object $edge max] - [arrival_of $object $edge min]}]
    }
    set skew [expr {$late_time - $early_time - $credit}]
    if {$skew > $worst_ocv} {
        set worst_ocv  $skew
        set worst_pair [list $late_sink $early_sink [string range $node [string first : $node]+1 end] $credit]
    }
}
if {![llength $worst_pair]} {
    cannot_check "the clock tree of $clock_name has no branch"
}
lassign $worst_pair ocv_late_sink ocv_early_sink ocv_common ocv_credit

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

set verdict [expr {$worst_ocv <= $skew_limit_ps ? "PASS" : "FAIL"}]
puts [format "clock_skew: %s %.1f ps with OCV, late %s against early %s, common-path credit %.1f ps at %s, limit %.0f ps (%.1f ps between late arrivals from %.1f to %.1f ps)" \
    $verdict $worst_ocv $ocv_late_sink $ocv_early_sink $ocv_credit $ocv_common $skew_limit_ps $spread $earliest $latest]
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
# Port registers against a reference arrival
# ----------------------------------------------------------------------------
# A layout that drops in for an earlier release is held to that release's
# mean arrival, against which the chip balances its own sinks, and not only
# to its own mean. CHECK_PORT_REFERENCE_PS gives that arrival; every port
# register must lie within the plan's 30 ps of it.
if {[info exists ::env(CHECK_PORT_REFERENCE_PS)]} {
    set reference $::env(CHECK_PORT_REFERENCE_PS)
    if {![string is double -strict $reference]} {
        puts "port_reference: FAIL cannot check: reference arrival '$reference' is not a number"
        set status [expr {max($status, 2)}]
    } elseif {![llength $port_lines]} {
        puts "port_reference: FAIL cannot check: no register on a port path of $clock_name"
        set status [expr {max($status, 2)}]
    } else {
        set worst_reference 0.0
        set worst_reference_pin ""
        foreach line $port_lines {
            lassign $line distance pin arrival gap
            set off [expr {$arrival - $reference}]
            if {$worst_reference_pin eq "" || abs($off) > abs($worst_reference)} {
                set worst_reference     $off
                set worst_reference_pin $pin
            }
        }
        set verdict [expr {abs($worst_reference) <= $port_plan_ps ? "PASS" : "FAIL"}]
        puts [format "port_reference: %s %+.1f ps worst of %d port registers from the reference arrival %.1f ps, at %s, limit %.0f ps (own mean %.1f ps)" \
            $verdict $worst_reference [llength $port_lines] $reference $worst_reference_pin $port_plan_ps $mean]
        if {$verdict eq "FAIL"} {
            set status 1
        }
    }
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
