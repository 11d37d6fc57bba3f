# ----------------------------------------------------------------------------
# pdn.tcl  Rails, M8 and M9 straps and via stacks off reserved tracks
# ----------------------------------------------------------------------------

set untimed_stage 1
source [file join [file dirname [info script]] read_design.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The straps reach the die edge and become the block's supply pins on M9.
# Straps stay under 0.5 um (M8) and 1.0 um (M9) wide, above which the spacing
# to the other net's strap grows to 0.5 and 1.0 um. V8 cuts stand 0.114 um
# apart, since the deck rejects pdngen's default array.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $m8_strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $m9_strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $strap_cut_pitch_m8_m9 $strap_cut_pitch_m8_m9]
pdngen

# ----------------------------------------------------------------------------
# Reserved tracks and their grids
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
array set reserved {}
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M6"} {
        set reserved(M6,[expr {([$box yMin] + [$box yMax]) / 2}]) 1
    } elseif {$layer eq "M7"} {
        set reserved(M7,[expr {([$box xMin] + [$box xMax]) / 2}]) 1
    }
}
lassign [[$block findTrackGrid [$tech findLayer M6]] getGridPatternY 0] m6_origin m6_count m6_step
lassign [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] m7_origin m7_count m7_step

# ----------------------------------------------------------------------------
# Straps and sources by net
# ----------------------------------------------------------------------------
# Sources are the M2 rails and the macros' M4 supply pins. Each is a
# horizontal bar {x_min x_max y_centre layer}.
proc boxes_on {net layer_name} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps($net_name)    [boxes_on $net M9]
    set m8_straps($net_name) [boxes_on $net M8]
    set sources($net_name)   {}
    foreach rail [boxes_on $net M2] {
        lassign $rail x_min y_min x_max y_max
        lappend sources($net_name) [list $x_min $x_max [expr {($y_min + $y_max) / 2}] M2]
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    foreach net_name {VDD VSS} {
        set mterm [[$inst getMaster] findMTerm $net_name]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                if {[$inst getOrient] eq "MY"} {
                    set x_min [expr {[$bbox xMax] - [$box xMax]}]
                    set x_max [expr {[$bbox xMax] - [$box xMin]}]
                } else {
                    set x_min [expr {[$bbox xMin] + [$box xMin]}]
                    set x_max [expr {[$bbox xMin] + [$box xMax]}]
                }
                set y_centre [expr {[$bbox yMin] + ([$box yMin] + [$box yMax]) / 2}]
                lappend sources($net_name) [list $x_min $x_max $y_centre M4]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Via stacks
# ----------------------------------------------------------------------------
# A stack rises from its source to M5 at the source's y, under an M9 strap of
# its net, runs on M5 to a free M6 track inside the nearest M8 strap of its
# net, and rises from there on an unreserved M7 track into that strap. The
# M8 and M9 straps are joined by their own via arrays, so a stack holds no V8
# cut. Each single-via pad below M8 is too small for the layer's minimum
# area, so a patch along the layer's direction tops it up.
set via(M2) [$tech findVia VIA23]
set via(M3) [$tech findVia VIA34]
set via(M4) [$tech findVia VIA45]
set via(M5) [$tech findVia VIA56]
set via(M6) [$tech findVia VIA67]
set via(M7) [$tech findVia VIA78]
foreach layer_name {M3 M4 M5 M6 M7} {
    set stack_layer($layer_name) [$tech findLayer $layer_name]
}
set pad_margin    [expr {round(0.027 * $dbu)}]
set landing_inset [expr {round(0.048 * $dbu)}]

# Patch half sizes across and along the layer's direction, each giving more
# than the layer's minimum area: M3 0.000666, M4 and M5 0.002, M6 and M7
# 0.0021875 um2.
array set patch_across {M3 9  M4 12 M5 12 M6 16 M7 16}
array set patch_along  {M3 20 M4 48 M5 48 M6 40 M7 40}

# Every stack that lands in one M8 strap uses the same free M6 track, the
# one nearest the strap's centre, so that the cuts of neighbouring stacks
# never crowd each other.
proc landing_track {y same_m8} {
    global m6_origin m6_step reserved landing_inset
    set nearest_strap ""
    foreach strap $same_m8 {
        lassign $strap x_min y_min x_max y_max
        set centre [expr {($y_min + $y_max) / 2}]
        if {$nearest_strap eq "" || abs($centre - $y) < abs($nearest_centre - $y)} {
            set nearest_strap $strap
            set nearest_centre $centre
        }
    }
    if {$nearest_strap eq ""} {
        return ""
    }
    lassign $nearest_strap x_min y_min x_max y_max
    set first [expr {int(ceil(double($y_min + $landing_inset - $m6_origin) / $m6_step))}]
    set last  [expr {int(floor(double($y_max - $landing_inset - $m6_origin) / $m6_step))}]
    set best  ""
    for {set index $first} {$index <= $last} {incr index} {
        set track [expr {$m6_origin + $index * $m6_step}]
        if {[info exists reserved(M6,$track)]} continue
        if {$best eq "" || abs($track - $nearest_centre) < abs($best - $nearest_centre)} {
            set best $track
        }
    }
    return $best
}

proc patch {swire layer_name x y} {
    global stack_layer patch_across patch_along
    if {[$stack_layer($layer_name) getDirection] eq "HORIZONTAL"} {
        set half_x $patch_along($layer_name)
        set half_y $patch_across($layer_name)
    } else {
        set half_x $patch_across($layer_name)
        set half_y $patch_along($layer_name)
    }
    odb::dbSBox_create $swire $stack_layer($layer_name) [expr {$x - $half_x}] [expr {$y - $half_y}] \
        [expr {$x + $half_x}] [expr {$y + $half_y}] STRIPE
}

# A crossing that is too short for a stack or finds no free track is passed
# over, but every rail and macro pin must get at least one stack. Stacks are
# gathered by their landing point first, so that one column carries a single
# M5 run and one set of upper cuts for all the sources that share it.
set stack_count 0
set unfed       0
set longest_jog 0
foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    array unset fed
    set landings [dict create]
    foreach strap $straps($net_name) {
        lassign $strap strap_x_min strap_y_min strap_x_max strap_y_max
        foreach source $sources($net_name) {
            lassign $source x_min x_max y source_layer
            if {$y < $strap_y_min || $y > $strap_y_max} continue
            set low  [expr {max($x_min, $strap_x_min) + $pad_margin}]
            set high [expr {min($x_max, $strap_x_max) - $pad_margin}]
            if {$high < $low} continue

            set wanted [expr {$source_layer eq "M2" ? $rail_stacks_per_crossing : $macro_stacks_per_crossing}]
            set columns {}
            set first [expr {int(ceil(double($low - $m7_origin) / $m7_step))}]
            set last  [expr {int(floor(double($high - $m7_origin) / $m7_step))}]
            for {set column $first} {$column <= $last && [llength $columns] < $wanted} {incr column} {
                set x [expr {$m7_origin + $column * $m7_step}]
                if {[info exists reserved(M7,$x)]} continue
                lappend columns $x
                incr column
            }
            set top_y [landing_track $y $m8_straps($net_name)]
            if {![llength $columns] || $top_y eq ""} continue
            set fed($source) 1
            set longest_jog [expr {max($longest_jog, abs($top_y - $y))}]
            foreach x $columns {
                dict lappend landings "$x $top_y" [list $y $source_layer]
            }
        }
    }

    dict for {landing feeds} $landings {
        lassign $landing x top_y
        set low_y  $top_y
        set high_y $top_y
        foreach feed $feeds {
            lassign $feed y source_layer
            if {$source_layer eq "M2"} {
                foreach below {M2 M3 M4} {
                    odb::dbSBox_create $swire $via($below) $x $y STRIPE
                }
                patch $swire M3 $x $y
                patch $swire M4 $x $y
            } else {
                odb::dbSBox_create $swire $via(M4) $x $y STRIPE
            }
            set low_y  [expr {min($low_y, $y)}]
            set high_y [expr {max($high_y, $y)}]
        }
        set half $patch_across(M5)
        odb::dbSBox_create $swire $stack_layer(M5) [expr {$x - $half}] [expr {$low_y - $patch_along(M5)}] \
            [expr {$x + $half}] [expr {$high_y + $patch_along(M5)}] STRIPE
        foreach below {M5 M6 M7} {
            odb::dbSBox_create $swire $via($below) $x $top_y STRIPE
        }
        patch $swire M6 $x $top_y
        patch $swire M7 $x $top_y
        incr stack_count
    }

    foreach source $sources($net_name) {
        if {![info exists fed($source)]} {
            puts "pdn: no stack reaches $net_name [lindex $source 3] at y [lindex $source 2] from x [lindex $source 0] to [lindex $source 1]"
            incr unfed
        }
    }
}
puts [format "pdn: %d via stacks, longest M5 run %.3f um" $stack_count [expr {double($longest_jog) / $dbu}]]
if {$unfed} {
    error "pdn: $unfed rails or macro pins get no via stack"
}

# ----------------------------------------------------------------------------
# Static drop budget
# ----------------------------------------------------------------------------
# Current flows from the M9 pins at the north and south edges down the straps
# of one net and along the rails to the nearest stack of that net. Each part
# is a bar loaded evenly and fed at both ends, whose drop is I R / 8.
set die         [$block getDieArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set macro_mw    0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $name]} {
        set macro_mw [expr {$macro_mw + [dict get $macro_power_mw $name]}]
    }
}
set current     [expr {($logic_power_mw + $macro_mw) / 1000.0 / $supply_volts}]
set strap_share [expr {[llength $straps(VDD)] * $m9_strap_width / $die_width}]
set strap_drop  [expr {$m9_ohm_per_square / $strap_share * $current / $die_width * $die_height / 8}]
set rail_drop   [expr {$m2_ohm_per_square * ($logic_power_mw / 1000.0 / $supply_volts) / ($die_height / 0.54) / $rail_width * $strap_pitch / ($die_width / $strap_pitch) / 8}]
set budget      [expr {$supply_volts * $ir_budget_pct / 100}]
puts [format "pdn: %.1f mW at %.2f V, estimated drop %.1f mV on M9 and %.2f mV on the rails, budget %.1f mV" \
    [expr {$logic_power_mw + $macro_mw}] $supply_volts [expr {1000 * $strap_drop}] [expr {1000 * $rail_drop}] [expr {1000 * $budget}]]
if {$strap_drop + $rail_drop > $budget} {
    error "pdn: the estimated drop exceeds the budget of $ir_budget_pct%"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage
