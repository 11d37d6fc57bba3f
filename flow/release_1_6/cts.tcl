# ----------------------------------------------------------------------------
# cts.tcl  Clock tree of the repair with spare cells (release 1.6)
# ----------------------------------------------------------------------------
# Release 1.4's tree stage, with each spare flop moved into a band around the
# registers' mean arrival where a leaf in reach allows, and held to the
# registers' whole window in any case.
#
# Release 1.4's stage: release 1.3's, with the spare flops hung on the tree's leaves.
# Left on the clock net, each spare flop would be clustered only with the
# other sinks of the root net and get a leaf of its own that arrives early.
# So the spare flops leave the clock net with the macro clock gates, and once
# the tree is built each is hung on a leaf net of clk near it with room under
# the fanout limit: a free-running leaf where one is in reach, else a gated
# one, and of those the one whose arrival lies nearest the registers' mean.
#
# Release 1.3's stage: release 1.0's tree and repair, with the macro clock
# gates in the place of
# 1.0's macro leaf buffers. Each of the fourteen macro clock pins is driven by
# a clock gate of its own (macro_clock_gate), which the tree builder would
# treat as a sink of the register tree, clocked at the registers' arrival,
# so that its macro pin would come one gate delay late. The gates' clock pins
# leave the clock net here instead. Once the register tree is built, each
# gate stands beside its pin and is fed from the tree net near it that
# balances its macro pin against the registers, its own delay included. A
# tree net that is then over the fanout limit makes room as in release 2.0's
# tree stage, by merging two of its leaf buffers whose sinks fit one cluster.
# ----------------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] .. read_design.tcl]
source [file join [file dirname [info script]] .. padding.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# The trunks are priced by their own layers, M6 and M7. The leaves run on
# the layers below, which M5 stands for better than the platform's figure.
set_wire_rc -clock -layer $clock_leaf_rc_layer

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Macro clock gates off the tree
# ----------------------------------------------------------------------------
# Every macro clock pin must be driven by a macro clock gate, whose own clock
# pin is on the clock net. Those gates leave the clock net here and join the
# leaves of the register tree once it is built.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set macro_clock_pins {}
set macro_gates      {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $macro_clock_gate} continue
    set gated_net [[$gate findITerm $macro_clock_gate_output_pin] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        error "cts: the gate [$gate getName] drives more than one macro clock pin"
    }
    if {[[$gate findITerm $macro_clock_gate_clock_pin] getNet] ne $clock_net} {
        error "cts: the gate [$gate getName] is not clocked from the clock port's net"
    }
    lappend macro_clock_pins [lindex $loads 0]
    lappend macro_gates      $gate
}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on the clock net without a gate"
    }
}
if {[llength $macro_clock_pins] != $macro_clock_pin_count} {
    error "cts: [llength $macro_clock_pins] gated macro clock pins found where the design has $macro_clock_pin_count"
}
foreach gate $macro_gates {
    [$gate findITerm $macro_clock_gate_clock_pin] disconnect
}
puts "cts: [llength $macro_gates] macro clock gates taken off $::env(DESIGN_TOP)'s clock net"

# ----------------------------------------------------------------------------
# Spare flops off the tree
# ----------------------------------------------------------------------------
# Every spare flop is clocked from the clock port's net until here. It is
# freed from its hold only while its clock pin moves.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    if {![string match "${scan_twin_prefix}*" [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm $spare_flop_clock_pin] getNet] ne $clock_net} {
        error "cts: the spare flop [$inst getName] is not clocked from the clock port's net"
    }
    lappend spare_flops $inst
}
set spare_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops]
if {![llength $spare_flops]} {
    error "cts: no spare flop found"
}
foreach flop $spare_flops {
    $flop setDoNotTouch 0
    [$flop findITerm $spare_flop_clock_pin] disconnect
}
puts "cts: [llength $spare_flops] spare flops taken off $::env(DESIGN_TOP)'s clock net"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -max_skew                     $clock_max_skew \
    -max_slew                     $clock_max_slew \
    -sink_clustering_size         $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_um

# ----------------------------------------------------------------------------
# Root buffer below the clock pin
# ----------------------------------------------------------------------------
# The clock pin sits on the north edge over the banks, where there are no
# rows. The root buffer stands at the first row area straight below the pin,
# so that the port's weak driver sees the shortest wire and the root buffer
# drives the rest.
set root_iterms {}
foreach iterm [$clock_net getITerms] {
    lappend root_iterms $iterm
}
if {[llength $root_iterms] != 1} {
    error "cts: the clock port's net has [llength $root_iterms] loads after the tree, not one root buffer"
}
set root_buffer [[lindex $root_iterms 0] getInst]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set below [$block getCoreArea]
set root_y ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax] && ($root_y eq "" || [$box yMin] > $root_y)} {
        set root_y [$box yMin]
    }
}
if {$root_y eq ""} {
    error "cts: no row lies below the clock pin"
}
lassign [$root_buffer getLocation] old_x old_y
$root_buffer setLocation [expr {$pin_x - [[$root_buffer getMaster] getWidth] / 2}] $root_y
puts [format "cts: root buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, below the clock pin" [$root_buffer getName] \
    [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($pin_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# ----------------------------------------------------------------------------
# Macro clock gates on the register tree
# ----------------------------------------------------------------------------
# The leaves of the free-running part of the tree are the nets that buffers
# of the tree drive into flop clock pins, reached from the port through
# buffers and inverters alone, never through a clock gate. Each macro clock
# gate is the leaf of its macro clock pin, as release 1.0's leaf buffer was:
# it is driven from the same net as the leaf buffer nearest that pin, and
# stands beside the pin, driving it alone.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set leaf_buffers {}
set tree_nets    {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net ne $clock_net} {
        lappend tree_nets $net
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match "${scan_twin_prefix}*" [$master getName]]} {
            set drives_flops 1
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            set output [output_iterm [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$drives_flops && $net ne $clock_net} {
        lappend leaf_buffers [[driver_iterm $net] getInst]
    }
}
if {![llength $leaf_buffers]} {
    error "cts: the tree of clk has no free-running leaf buffer"
}

set macro_gate_master [[ord::get_db] findMaster $macro_clock_gate_tree]
set macro_gate_gap    [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach iterm $macro_clock_pins gate $macro_gates {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    set parent_net [[$nearest findITerm A] getNet]
    [$gate findITerm $macro_clock_gate_clock_pin] connect $parent_net
    $gate swapMaster $macro_gate_master

    # Pins face west in R0 and east in MY, so the gate stands outside the
    # halo on the pin's side.
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $macro_gate_gap - [$macro_gate_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $macro_gate_gap}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s/%s is driven by %s, fed from the net of leaf buffer %s %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] [$nearest getName] \
        [expr {double($nearest_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macro clock gates in the balance
# ----------------------------------------------------------------------------
# The gate takes longer than 1.0's leaf buffer into the same pin, so on the
# net of the nearest leaf buffer its macro pin comes late. Each gate moves to
# the net of the free-running tree within reach of its pin, with room under
# the fanout limit, whose arrival plus the gate's own delay lies nearest the
# registers' mean arrival at the slow corner. A net that drives leaf buffers
# takes two gates at most, and a net higher in the tree one, since a gate's
# load and wire there delay every register below it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set macro_names [dict create]
foreach iterm $macro_clock_pins {
    dict set macro_names [[$iterm getInst] getName] 1
}
set register_times {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [dict exists $macro_names [get_full_name $cell]]} continue
    set arrival [clock_pin_arrival $pin clk slow]
    if {$arrival ne ""} {
        lappend register_times $arrival
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc gate_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::macro_clock_gate_tree} {
            incr count
        }
    }
    return $count
}

proc net_distance {net x y} {
    set distance ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set d [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
        }
    }
    return $distance
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        return [clock_pin_arrival $pin clk slow]
    }
    return ""
}

# The gate's delay and its wire change with the net it hangs on, so the
# choice is made again from each pin's timed arrival, a few rounds over, and
# each gate ends on the net that gave its pin the arrival nearest the mean.
set leaf_nets {}
foreach buffer $leaf_buffers {
    set net [[$buffer findITerm A] getNet]
    if {[lsearch -exact $leaf_nets $net] < 0} {
        lappend leaf_nets $net
    }
}
set gate_limits [dict create]
foreach net $tree_nets {
    if {[lsearch -exact $leaf_nets $net] >= 0} {
        dict set gate_limits [$net getName] $macro_clock_gates_per_net
    } else {
        dict set gate_limits [$net getName] $macro_clock_gates_per_upper_net
    }
}

set gate_reach [expr {round($macro_clock_gate_reach_um * $dbu)}]
for {set round 1} {$round <= $macro_clock_gate_rounds} {incr round} {
    estimate_parasitics -placement
    set net_arrivals [dict create]
    foreach net $tree_nets {
        dict set net_arrivals [$net getName] [net_arrival $net]
    }
    # The latest pin chooses first.
    set order {}
    foreach iterm $macro_clock_pins gate $macro_gates {
        set macro_pin   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set pin_arrival [clock_pin_arrival $macro_pin clk slow]
        set pin_miss    [expr {abs($pin_arrival - $register_mean)}]
        set gate_net    [[$gate findITerm $macro_clock_gate_clock_pin] getNet]
        if {![info exists best_net([$gate getName])] || $pin_miss < $best_miss([$gate getName])} {
            set best_net([$gate getName])  $gate_net
            set best_miss([$gate getName]) $pin_miss
        }
        lappend order [list $pin_arrival $iterm $gate]
    }
    set moved 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry pin_arrival iterm gate
        set gate_clock  [$gate findITerm $macro_clock_gate_clock_pin]
        set current     [$gate_clock getNet]
        set current_arrival [net_arrival $current]
        lassign [$iterm getAvgXY] found pin_x pin_y

        set best ""
        foreach net $tree_nets {
            set arrival [dict get $net_arrivals [$net getName]]
            if {$arrival eq ""} continue
            if {$net ne $current && [load_count $net] >= $clock_net_max_fanout} continue
            if {$net ne $current && [gate_count $net] >= [dict get $gate_limits [$net getName]]} continue
            if {[net_distance $net $pin_x $pin_y] > $gate_reach} continue
            set miss [expr {abs($pin_arrival + $arrival - $current_arrival - $register_mean)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net $arrival]
            }
        }
        if {$best eq ""} {
            error "cts: no tree net within reach of [[$iterm getInst] getName]"
        }
        lassign $best miss net arrival
        if {$net ne $current} {
            $gate_clock disconnect
            $gate_clock connect $net
            incr moved
        }
        puts [format "cts: round %d, %s at %.1f ps, fed from %s at %.1f ps against the registers' mean %.1f ps" \
            $round [$gate getName] $pin_arrival [$net getName] $arrival $register_mean]
    }
    if {!$moved} break
}
foreach gate $macro_gates {
    set gate_clock [$gate findITerm $macro_clock_gate_clock_pin]
    if {[$gate_clock getNet] ne $best_net([$gate getName])} {
        $gate_clock disconnect
        $gate_clock connect $best_net([$gate getName])
    }
    puts [format "cts: %s fed from %s, %.1f ps from the registers' mean" \
        [$gate getName] [$best_net([$gate getName]) getName] $best_miss([$gate getName])]
}

# ----------------------------------------------------------------------------
# Tree nets within the fanout limit
# ----------------------------------------------------------------------------
proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set tree_nets {}
foreach buffer $leaf_buffers {
    set net [[$buffer findITerm A] getNet]
    if {[lsearch -exact $tree_nets $net] < 0} {
        lappend tree_nets $net
    }
}
set leaf_buffer_names [lmap buffer $leaf_buffers {$buffer getName}]
set merge_count 0
foreach net $tree_nets {
    while {[llength [load_iterms $net]] > $clock_net_max_fanout} {
        set leaves {}
        foreach iterm [load_iterms $net] {
            set inst [$iterm getInst]
            if {[lsearch -exact $leaf_buffer_names [$inst getName]] >= 0} {
                lappend leaves $inst
            }
        }
        set best ""
        foreach first $leaves {
            set first_sinks [llength [load_iterms [[output_iterm $first] getNet]]]
            lassign [$first getLocation] first_x first_y
            foreach second $leaves {
                if {$second eq $first} continue
                set second_sinks [llength [load_iterms [[output_iterm $second] getNet]]]
                if {$first_sinks + $second_sinks > $clock_sink_cluster_size} continue
                lassign [$second getLocation] second_x second_y
                set distance [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $first $second]
                }
            }
        }
        if {$best eq ""} {
            error "cts: [$net getName] is over the fanout limit and no two of its leaf buffers fit one cluster"
        }
        lassign $best distance merged kept
        set merged_net [[output_iterm $merged] getNet]
        set kept_net   [[output_iterm $kept] getNet]
        set moved 0
        foreach iterm [load_iterms $merged_net] {
            $iterm disconnect
            $iterm connect $kept_net
            incr moved
        }
        set merged_name [$merged getName]
        foreach iterm [$merged getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $merged
        odb::dbNet_destroy $merged_net
        set index_of [lsearch -exact $leaf_buffer_names $merged_name]
        set leaf_buffer_names [lreplace $leaf_buffer_names $index_of $index_of]
        incr merge_count
        puts [format "cts: %s is full, leaf buffer %s hands its %d sinks to %s %.1f um away" \
            [$net getName] $merged_name $moved [$kept getName] [expr {double($distance) / $dbu}]]
    }
}
puts "cts: $merge_count leaf buffers merged to make room for the macro gates"

# ----------------------------------------------------------------------------
# Spare flops on the leaves
# ----------------------------------------------------------------------------
# The leaves are the nets of the built tree that drive register clock pins,
# each with the clock gate, if any, that it lies behind. A spare flop takes
# the leaf, within spare_clock_reach_um of it and below the fanout limit,
# whose arrival at the slow corner lies nearest the registers' mean:
# free-running leaves first, gated ones only where none is in reach.
proc tree_leaves {root} {
    set leaves {}
    set pending [list [list $root ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gate
        set pending [lrange $pending 1 end]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "${::scan_twin_prefix}*" $master]} {
                set drives_flops 1
            } elseif {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $master ne $::macro_clock_gate_tree)} {
                set output [output_iterm $inst]
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                set behind $gate
                if {[string match ICG* $master]} {
                    set behind [$inst getName]
                }
                lappend pending [list [$output getNet] $behind]
            }
        }
        if {$drives_flops && $net ne $root} {
            lappend leaves [list $net $gate]
        }
    }
    return $leaves
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set register_times {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [dict exists $macro_names [get_full_name $cell]]} continue
    set arrival [clock_pin_arrival $pin clk slow]
    if {$arrival ne ""} {
        lappend register_times $arrival
    }
}
set register_mean  [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set register_early [tcl::mathfunc::min {*}$register_times]
set register_late  [tcl::mathfunc::max {*}$register_times]

# Spare flop band
# The estimate here puts the latest registers about 13 ps later than the
# routed layout does, so a spare flop on a late free-running leaf can land
# just outside the routed window. A spare flop outside this band around the
# registers' mean, in ps, moves to a leaf inside it where one is in reach,
# and else to the leaf in reach nearest the mean.
set spare_clock_band_ps {-12.0 13.0}
set band_early [expr {max($register_early, $register_mean + [lindex $spare_clock_band_ps 0])}]
set band_late  [expr {min($register_late, $register_mean + [lindex $spare_clock_band_ps 1])}]

set leaves [tree_leaves $clock_net]

# The bridge's access and response gates open only for an APB access, and
# their enables leave out the core reset, so a spare flop behind them would
# keep an unknown value through reset. Their leaves take no spare flop.
set spare_excluded_gates {u_apb_registers.u_access_gate.u_icg u_apb_registers.u_response_gate.u_icg}
set leaves [lmap leaf $leaves {expr {[lindex $leaf 1] in $spare_excluded_gates ? [continue] : $leaf}}]
set leaf_arrivals [dict create]
foreach leaf $leaves {
    dict set leaf_arrivals [[lindex $leaf 0] getName] [net_arrival [lindex $leaf 0]]
}
set spares_on [dict create]
set spare_leaves {}
foreach flop $spare_flops {
    lassign [$flop getLocation] x y
    set best ""
    # The leaves with room within the first reach, free-running ones before
    # gated ones, then within the next reach; each leaf's arrival counts the
    # wire to the spare flop at spare_clock_ps_per_um.
    foreach reach_um $spare_clock_reach_um {
        set reach [expr {round($reach_um * $dbu)}]
        foreach kind {free gated} {
            foreach leaf $leaves {
                lassign $leaf net gate
                if {($kind eq "free") != ($gate eq "")} continue
                if {[load_count $net] >= $clock_net_max_fanout} continue
                if {[dict exists $spares_on [$net getName]] && [dict get $spares_on [$net getName]] >= $spare_flops_per_leaf} continue
                set distance [net_distance $net $x $y]
                if {$distance > $reach} continue
                if {[dict get $leaf_arrivals [$net getName]] eq ""} continue
                set arrival [expr {[dict get $leaf_arrivals [$net getName]] + $spare_clock_ps_per_um * $distance / $dbu}]
                set miss [expr {abs($arrival - $register_mean)}]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $net $gate $arrival $reach]
                }
            }
            if {$best ne ""} break
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "cts: no leaf of the tree within reach of the spare flop [$flop getName]"
    }
    lassign $best miss net gate arrival reach
    [$flop findITerm $spare_flop_clock_pin] connect $net
    $flop setDoNotTouch 1
    dict incr spares_on [$net getName]
    lappend spare_leaves [list $flop $net $gate $reach]
}

# Each spare flop's own arrival must lie within the registers' window. The
# wire and the leaf's new load change it, so it is timed, and a flop that
# arrives outside moves, a few rounds over, to the leaf with room whose
# arrival, with that flop's own measured cost a micron of wire, lies nearest
# the registers' mean.
proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match "${::spare_prefix}*" [[$iterm getInst] getName]]} continue
        return [clock_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk slow]
    }
    return ""
}

proc spare_arrival {flop} {
    return [clock_pin_arrival [get_pins [$flop getName]/$::spare_flop_clock_pin] clk slow]
}

for {set round 1} {$round <= $spare_clock_rounds} {incr round} {
    estimate_parasitics -placement
    foreach leaf $leaves {
        dict set leaf_arrivals [[lindex $leaf 0] getName] [leaf_arrival [lindex $leaf 0]]
    }
    set moved 0
    set next {}
    foreach entry $spare_leaves {
        lassign $entry flop net gate reach
        set arrival [spare_arrival $flop]
        if {$arrival ne "" && $arrival >= $band_early && $arrival <= $band_late} {
            lappend next $entry
            continue
        }
        lassign [$flop getLocation] x y
        # A flop next to its leaf still has a few microns of wire to it.
        set distance [expr {max([net_distance $net $x $y], 5 * $dbu)}]
        set rate [expr {$arrival eq "" ? $spare_clock_ps_per_um : max($spare_clock_ps_per_um, ($arrival - [dict get $leaf_arrivals [$net getName]]) * $dbu / $distance)}]
        set best ""
        set nearest ""
        foreach reach_um $spare_clock_reach_um {
            set other_reach [expr {round($reach_um * $dbu)}]
            foreach kind {free gated} {
                foreach leaf $leaves {
                    lassign $leaf other other_gate
                    if {$other eq $net || ($kind eq "free") != ($other_gate eq "")} continue
                    if {[load_count $other] >= $clock_net_max_fanout} continue
                    if {[dict exists $spares_on [$other getName]] && [dict get $spares_on [$other getName]] >= $spare_flops_per_leaf} continue
                    set other_distance [net_distance $other $x $y]
                    if {$other_distance > $other_reach} continue
                    set other_arrival [dict get $leaf_arrivals [$other getName]]
                    if {$other_arrival eq ""} continue
                    set predicted [expr {$other_arrival + $rate * $other_distance / $dbu}]
                    set miss [expr {abs($predicted - $register_mean)}]
                    if {$nearest eq "" || $miss < [lindex $nearest 0]} {
                        set nearest [list $miss $other $other_gate $other_reach]
                    }
                    if {$predicted < $band_early || $predicted > $band_late} continue
                    if {$best eq "" || $miss < [lindex $best 0]} {
                        set best [list $miss $other $other_gate $other_reach]
                    }
                }
                if {$best ne ""} break
            }
            if {$best ne ""} break
        }
        # With no leaf in the band, the leaf nearest the mean still serves
        # when it brings the flop at least 2 ps closer.
        if {$best eq "" && $nearest ne "" && $arrival ne ""
            && [lindex $nearest 0] < abs($arrival - $register_mean) - 2.0} {
            set best $nearest
        }
        if {$best eq ""} {
            puts "cts: round $round, no other leaf for the spare flop [$flop getName] at $arrival ps"
            lappend next $entry
            continue
        }
        lassign $best miss other other_gate other_reach
        $flop setDoNotTouch 0
        [$flop findITerm $spare_flop_clock_pin] disconnect
        [$flop findITerm $spare_flop_clock_pin] connect $other
        $flop setDoNotTouch 1
        dict incr spares_on [$net getName] -1
        dict incr spares_on [$other getName]
        lappend next [list $flop $other $other_gate $other_reach]
        incr moved
        puts [format "cts: round %d, spare flop %s at %.1f ps moves from %s to %s" $round [$flop getName] \
            [expr {$arrival eq "" ? -1 : $arrival}] [$net getName] [$other getName]]
    }
    set spare_leaves $next
    if {!$moved} break
}

estimate_parasitics -placement
set outside 0
foreach entry $spare_leaves {
    lassign $entry flop net gate reach
    set arrival [spare_arrival $flop]
    set inside [expr {$arrival ne "" && $arrival >= $register_early && $arrival <= $register_late}]
    if {!$inside} {
        incr outside
    }
    set in_band [expr {$arrival ne "" && $arrival >= $band_early && $arrival <= $band_late}]
    puts [format "cts: spare flop %s on %s%s, %.1f ps in the registers' %.1f to %.1f ps%s" \
        [$flop getName] [$net getName] [expr {$gate eq "" ? "" : " behind $gate"}] \
        [expr {$arrival eq "" ? -1 : $arrival}] $register_early $register_late \
        [expr {$inside ? ($in_band ? "" : ", outside the band") : ", OUTSIDE"}]]
}
if {$outside} {
    error "cts: $outside spare flops arrive outside the registers' window"
}
puts [format "cts: %d spare flops on %d leaves, %d of them gated" [llength $spare_leaves] \
    [llength [lsort -unique [lmap entry $spare_leaves {[lindex $entry 1] getName}]]] \
    [llength [lsearch -all -inline -not -index 2 $spare_leaves ""]]]

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints take once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set completion_inputs  [get_ports {cmp*_valid cmp*_data[*] free_ready host_ready tx_ready cpu_ready rst_n}]
set completion_outputs [get_ports {cmp*_ready free_valid free_data[*] host_valid host_data[*] tx_valid tx_data[*] cpu_valid cpu_data[*]}]
report_clock_arrivals cts_tree clk $completion_inputs $completion_outputs $reports/cts_tree_arrivals.txt
report_corner_slacks cts_tree

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_arrivals cts clk $completion_inputs $completion_outputs $reports/cts_arrivals.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.txt
report_corner_slacks cts
report_vt_mix cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt

write_stage
