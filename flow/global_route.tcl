# ----------------------------------------------------------------------------
# global_route.tcl  Global route, congestion and timing repair on its wires
# ----------------------------------------------------------------------------

set both_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_dont_use $place_dont_use
set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 and the trunks of the clock tree on M6 and M7. M8
# and M9 carry the supply straps alone. The reserved M6 and M7 tracks are
# obstructions from the floorplan on, which both routers keep clear.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# The layer range of the clock tree covers only nets that reach no register
# clock pin, and a clock gate's pin counts as one. The trunk is therefore
# found here: every net of a clock's tree, followed from its port through
# buffers, inverters and clock gates, that reaches neither a flop's nor a
# macro's clock pin. Each is kept on M6 and M7, pin access aside.
set trunk_nets {}
foreach port_name {clk pclk} {
    set pending [list [[$block findBTerm $port_name] getNet]]
    set seen    [dict create]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set reaches_sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name   [$master getName]
            if {[$master isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $name])} {
                set reaches_sink 1
                continue
            }
            if {![regexp {^(BUF|INV|ICG)} $name]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set following [$output getNet]
                if {![dict exists $seen [$following getName]]} {
                    dict set seen [$following getName] 1
                    lappend pending $following
                }
            }
        }
        if {!$reaches_sink} {
            lappend trunk_nets [$net getName]
        }
    }
}
keep_nets_on_layers $trunk_nets $clock_trunk_layers
puts "global_route: [llength $trunk_nets] clock trunk nets kept on $clock_trunk_layers"

# ----------------------------------------------------------------------------
# Macro pin columns
# ----------------------------------------------------------------------------
# A via dropped onto a macro pin from an M5 track that lies over the pin has
# an M4 pad twice the pin's width. Where that pad reaches past the pin's
# inner edge it comes within corner spacing of the macro's supply bars, which
# stop one pin width further in. Such tracks are blocked on M5 along the pin
# edge, so that pins are reached by M4 wires from outside the macro.
set tech       [[ord::get_db] getTech]
set m5         [$tech findLayer M5]
set m5_grid    [$block findTrackGrid $m5]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set pad_half   [expr {[[[$tech findVia VIA45] getBBox] dx] / 2}]
set wire_half  [expr {[$m5 getWidth] / 2}]
set blocked_columns 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin_low  ""
    set pin_high ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_low eq "" || [$box xMin] < $pin_low} {
                    set pin_low  [$box xMin]
                    set pin_high [$box xMax]
                }
            }
        }
    }
    set bbox [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set inner [expr {[$bbox xMax] - $pin_high}]
        set outer [expr {[$bbox xMax] - $pin_low}]
    } else {
        set inner [expr {[$bbox xMin] + $pin_high}]
        set outer [expr {[$bbox xMin] + $pin_low}]
    }
    set low  [expr {min($inner, $outer)}]
    set high [expr {max($inner, $outer)}]
    set first [expr {int(ceil(double($low - $pad_half - $m5_origin) / $m5_step))}]
    set last  [expr {int(floor(double($high + $pad_half - $m5_origin) / $m5_step))}]
    for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$m5_origin + $index * $m5_step}]
        if {$x - $pad_half >= $low && $x + $pad_half <= $high} continue
        if {($inner > $outer && $x + $pad_half <= $inner) || ($inner < $outer && $x - $pad_half >= $inner)} continue
        odb::dbObstruction_create $block $m5 [expr {$x - $wire_half}] [$bbox yMin] [expr {$x + $wire_half}] [$bbox yMax]
        incr blocked_columns
    }
}
puts "global_route: $blocked_columns M5 tracks blocked along macro pin columns"

# ----------------------------------------------------------------------------
# Route and judge
# ----------------------------------------------------------------------------
global_route \
    -guide_file             $::env(STAGE_OUTPUT).guide \
    -congestion_report_file $reports/global_route_congestion.rpt \
    -congestion_iterations  100 \
    -verbose

estimate_parasitics -global_routing
report_corner_slacks global_route_first

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corner_slacks global_route
report_vt_mix global_route
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.txt
write_guides $::env(STAGE_OUTPUT).guide

write_stage
