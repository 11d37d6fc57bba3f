# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups of the ECO-ready base (release 1.4)
# ----------------------------------------------------------------------------
# Runs after the macros, taps and power grid and before global placement.
# It finds free row space by query of the database, sets groups of fourteen
# spare cells there so that every point of every standard-cell row lies
# within spare_reach_um of a group's centre, ties their inputs, and fixes
# them in place. A group that does not fit one row's free run, as in the
# channels between macros, is folded over two or more rows.
# ----------------------------------------------------------------------------

set untimed_stage 1
source [file join [file dirname [info script]] .. read_design.tcl]

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Rows and their free runs
# ----------------------------------------------------------------------------
# Rows are keyed by their lower edge. Each holds its segments (rows are cut
# round the macros) and its orientation; what is placed already, taps,
# endcaps and macros with their halos, is taken out of the segments.
set row_height ""
set site_width ""
set segments [dict create]
set orients  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [$box yMin]
    dict lappend segments $y [list [$box xMin] [$box xMax]]
    dict set orients $y [$row getOrient]
    set site [$row getSite]
    if {$row_height eq ""} {
        set row_height [$site getHeight]
        set site_width [$site getWidth]
    }
}
set row_ys [lsort -integer [dict keys $segments]]
if {![llength $row_ys]} {
    error "spares: the floorplan has no rows"
}

set halo [expr {round($macro_halo * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box  [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set x0 [expr {[$box xMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    foreach y $row_ys {
        if {$y + $row_height <= $y0 || $y >= $y1} continue
        dict lappend taken $y [list $x0 $x1]
    }
}

# The power grid's via stacks rise from the rails through M3 to M5 at every
# strap, about every 1.5 um along a row at its upper or lower rail. A cell
# with shapes above M1 (the flops' M2) may not stand under one (the detailed
# placer's blocked-layer check); gates, with M1 alone, may. So the x spans of
# every supply shape up to M5 that is not a rail are kept by the rows that it
# touches, for the cells that must keep clear of them. Rails, and the via
# arrays between their M1 and M2, follow the cells' pins and are left out;
# straps on M8 and M9 and their vias stand above the stacks.
set stack_top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
set stacks [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            # A rail, or the via array that joins its M1 and M2
            if {[$sbox getWireShapeType] eq "FOLLOWPIN"} continue
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getRoutingLevel] > $stack_top_level} continue
            } elseif {[[$sbox getTechLayer] getRoutingLevel] > $stack_top_level} continue
            foreach y $row_ys {
                if {$y + $row_height < [$sbox yMin] || $y > [$sbox yMax]} continue
                dict lappend stacks $y [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

# Free runs of a row: its segments less what is taken, as sorted pairs.
proc free_runs {y} {
    set runs {}
    foreach segment [lsort -integer -index 0 [dict get $::segments $y]] {
        lassign $segment start end
        set cuts {}
        if {[dict exists $::taken $y]} {
            set cuts [lsort -integer -index 0 [dict get $::taken $y]]
        }
        set x $start
        foreach cut $cuts {
            lassign $cut a b
            if {$b <= $x || $a >= $end} continue
            if {$a > $x} {
                lappend runs [list $x $a]
            }
            set x [expr {max($x, $b)}]
        }
        if {$x < $end} {
            lappend runs [list $x $end]
        }
    }
    return $runs
}
set runs [dict create]
foreach y $row_ys {
    dict set runs $y [free_runs $y]
}

# ----------------------------------------------------------------------------
# The group folded over one to spare_max_rows rows
# ----------------------------------------------------------------------------
# A cell with padding_min_signal_pins signal pins or more keeps
# padding_sites free sites on each side, as the placer would give it. Cells
# go, widest first, to the row of the fold that is least full; within a row
# they keep the order of spare_group_cells.
proc above_m1 {master} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && [$layer getName] ne "M1"} {
            return 1
        }
    }
    return 0
}

set group_cells {}
set index 0
foreach {name master_name} $spare_group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set pad [expr {[signal_pin_count $master] >= $padding_min_signal_pins ? $padding_sites : 0}]
    set sites [expr {[$master getWidth] / $site_width + 2 * $pad}]
    lappend group_cells [list $index $name $master $pad $sites [above_m1 $master]]
    incr index
}
set group_sites [tcl::mathop::+ {*}[lmap cell $group_cells {lindex $cell 4}]]

proc fold {rows} {
    set fill  [lrepeat $rows 0]
    set parts [lrepeat $rows {}]
    foreach cell [lsort -integer -decreasing -index 4 [lsort -integer -index 0 $::group_cells]] {
        set least 0
        for {set row 1} {$row < $rows} {incr row} {
            if {[lindex $fill $row] < [lindex $fill $least]} {
                set least $row
            }
        }
        lset fill  $least [expr {[lindex $fill $least] + [lindex $cell 4]}]
        lset parts $least [concat [lindex $parts $least] [list $cell]]
    }
    set parts [lmap part $parts {lsort -integer -index 0 $part}]
    return [list [tcl::mathfunc::max {*}$fill] $parts]
}
set folds [dict create]
for {set rows 1} {$rows <= $spare_max_rows} {incr rows} {
    dict set folds $rows [fold $rows]
}
puts [format "spares: a group is %d cells, %d sites (%.3f um) on one row, %s" \
    [llength $group_cells] $group_sites [expr {double($group_sites * $site_width) / $dbu}] \
    [join [lmap rows [lrange [dict keys $folds] 1 end] {format "%d sites on %d rows" [lindex [dict get $folds $rows] 0] $rows}] ", "]]

# ----------------------------------------------------------------------------
# Free place for a group nearest a point
# ----------------------------------------------------------------------------
# A place is a run of rows, one above the other, with one free span in all of
# them, on the site grid, into which each row's part of the fold packs from
# the left: a cell that must keep clear of the stacks moves right a site at a
# time until it does. Of the places within spare_search_um of the point, the
# one whose centre is nearest wins, each fold beyond the first counting
# spare_fold_cost_um more.
proc common_runs {ys} {
    set common [dict get $::runs [lindex $ys 0]]
    foreach y [lrange $ys 1 end] {
        set next {}
        foreach a $common {
            foreach b [dict get $::runs $y] {
                set start [expr {max([lindex $a 0], [lindex $b 0])}]
                set end   [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$end > $start} {
                    lappend next [list $start $end]
                }
            }
        }
        set common $next
    }
    return $common
}

proc under_stack {y x0 x1} {
    if {![dict exists $::stacks $y]} {
        return 0
    }
    foreach span [dict get $::stacks $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 1
        }
    }
    return 0
}

# Each row's cells with their x, and the row's end, or "" if a part does not
# fit before end.
proc pack {x ys rows end} {
    set positions {}
    set ends {}
    foreach y $ys part [lindex [dict get $::folds $rows] 1] {
        set at $x
        set row {}
        foreach cell $part {
            lassign $cell index name master pad sites clear
            set width [$master getWidth]
            set body [expr {$at + $pad * $::site_width}]
            while {$clear && [under_stack $y $body [expr {$body + $width}]]} {
                incr at $::site_width
                incr body $::site_width
                if {$at > $end} {
                    return ""
                }
            }
            lappend row [list $name $master $body]
            incr at [expr {$sites * $::site_width}]
        }
        if {$at > $end} {
            return ""
        }
        lappend positions $row
        lappend ends $at
    }
    return [list $positions $ends]
}

proc nearest_place {px py} {
    set search [expr {round($::spare_search_um * $::dbu)}]
    set cost_of_fold [expr {round($::spare_fold_cost_um * $::dbu)}]
    set found {}
    set count [llength $::row_ys]
    for {set first 0} {$first < $count} {incr first} {
        set y [lindex $::row_ys $first]
        if {abs($y - $py) > $search + $::spare_max_rows * $::row_height} continue
        for {set rows 1} {$rows <= $::spare_max_rows && $first + $rows <= $count} {incr rows} {
            set ys [lrange $::row_ys $first [expr {$first + $rows - 1}]]
            if {[lindex $ys end] - $y != ($rows - 1) * $::row_height} break
            set width [expr {[lindex [dict get $::folds $rows] 0] * $::site_width}]
            set cy [expr {$y + $rows * $::row_height / 2}]
            foreach run [common_runs $ys] {
                lassign $run start end
                # The first site at or right of the run's start, and the last
                # start that could still fit, on the grid of the sites.
                set low  [expr {(($start + $::site_width - 1) / $::site_width) * $::site_width}]
                set high [expr {(($end - $width) / $::site_width) * $::site_width}]
                if {$high < $low} continue
                set want [expr {$px - $width / 2}]
                set x [expr {(max($low, min($high, $want)) / $::site_width) * $::site_width}]
                if {$x < $low} {
                    set x $low
                }
                set cx [expr {$x + $width / 2}]
                if {abs($cx - $px) + abs($cy - $py) > $search} continue
                set cost [expr {abs($cx - $px) + abs($cy - $py) + ($rows - 1) * $cost_of_fold}]
                lappend found [list $cost $x $ys $rows $cy $low $end]
            }
        }
    }
    # The cheapest place into which the fold packs, moving right from its
    # first choice, or failing that left of it, a site at a time.
    foreach entry [lsort -integer -index 0 $found] {
        lassign $entry cost x ys rows cy low end
        for {set shift 0} {$shift <= $::spare_shift_sites} {incr shift} {
            foreach start [list [expr {$x + $shift * $::site_width}] [expr {$x - $shift * $::site_width}]] {
                if {$start < $low} continue
                set packed [pack $start $ys $rows $end]
                if {$packed eq ""} continue
                lassign $packed positions ends
                # The centre is that of the cells themselves, padding left out.
                set left  ""
                set right ""
                foreach row $positions {
                    foreach cell $row {
                        lassign $cell name master body
                        set end [expr {$body + [$master getWidth]}]
                        if {$left eq "" || $body < $left} {
                            set left $body
                        }
                        if {$right eq "" || $end > $right} {
                            set right $end
                        }
                    }
                }
                set cx [expr {($left + $right) / 2}]
                return [list $cost $start $ys $rows $cx $cy $positions $ends]
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Reach over the rows
# ----------------------------------------------------------------------------
# Points every spare_sample_um along each row's centre line, with both ends.
# A point counts as reached when its distance to a centre, plus half a row
# and half a sample step, is within spare_reach_um, so that every point of
# the row between the samples is reached too. Points out of reach are kept
# by row, as lists of x.
set step  [expr {round($spare_sample_um * $dbu)}]
set reach [expr {round($spare_reach_um * $dbu) - $row_height / 2 - $step / 2}]
set all_points [dict create]
set point_count 0
foreach y $row_ys {
    set cy [expr {$y + $row_height / 2}]
    set xs {}
    foreach segment [dict get $segments $y] {
        lassign $segment start end
        for {set x $start} {$x < $end} {incr x $step} {
            lappend xs $x
        }
        lappend xs $end
    }
    dict set all_points $cy $xs
    incr point_count [llength $xs]
}
puts "spares: $point_count sample points on [llength $row_ys] rows"

# Points still out of reach that a centre reaches: counted, or taken off.
proc reached_by {cx cy {take 0}} {
    set count 0
    dict for {y xs} $::unreached {
        set left [expr {$::reach - abs($y - $cy)}]
        if {$left < 0} continue
        set kept {}
        foreach x $xs {
            if {abs($x - $cx) <= $left} {
                incr count
            } else {
                lappend kept $x
            }
        }
        if {$take} {
            if {[llength $kept]} {
                dict set ::unreached $y $kept
            } else {
                dict unset ::unreached $y
            }
        }
    }
    return $count
}

proc first_unreached {} {
    set y [lindex [lsort -integer [dict keys $::unreached]] 0]
    return [list [tcl::mathfunc::min {*}[dict get $::unreached $y]] $y]
}

# ----------------------------------------------------------------------------
# Groups in the database
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: clk or scan_en has no net"
}

proc input_mterms {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend found $mterm
        }
    }
    return $found
}

proc output_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return $mterm
        }
    }
    error "spares: [$master getName] has no output"
}

set group_count 0
set folded 0
set spare_cells 0
proc make_group {place} {
    global block db dbu site_width row_height clock_net enable_net
    lassign $place cost x ys rows cx cy
    set number [format %02d $::group_count]
    set prefix "${::spare_prefix}${number}_"
    incr ::group_count
    if {$rows > 1} {
        incr ::folded
    }

    set insts [dict create]
    foreach y $ys row [lindex $place 6] {
        foreach cell $row {
            lassign $cell name master x_cell
            set inst [odb::dbInst_create $block $master "${prefix}${name}"]
            $inst setOrient [dict get $::orients $y]
            $inst setLocation $x_cell $y
            # FIRM is what DEF writes as FIXED.
            $inst setPlacementStatus FIRM
            dict set insts $name $inst
            incr ::spare_cells
        }
    }

    # Ties, and every gate input on one of them. A net must not take the name
    # of an instance, or a SPEF node such as NAME:3 could be read as a pin.
    set low_net  [odb::dbNet_create $block "${prefix}low"]
    set high_net [odb::dbNet_create $block "${prefix}high"]
    foreach {tie net} [list $::spare_tie_low $low_net $::spare_tie_high $high_net] {
        set inst [dict get $insts $tie]
        [$inst findITerm [[output_mterm [$inst getMaster]] getName]] connect $net
    }
    foreach {name master_name} $::spare_group_cells {
        set inst [dict get $insts $name]
        if {$name in [list $::spare_tie_low $::spare_tie_high]} {
            $inst setDoNotTouch 1
            continue
        }
        if {[string match "${::scan_twin_prefix}*" $master_name]} {
            # A flop: D low, SE on scan_en, its clock on clk until the tree
            # stage, and its scan input on its own output until the chains
            # are stitched, as the scan swap leaves every flop.
            set output_net [odb::dbNet_create $block "${prefix}${name}_q"]
            [$inst findITerm $::spare_flop_data_pin]   connect $low_net
            [$inst findITerm $::spare_flop_enable_pin] connect $enable_net
            [$inst findITerm $::spare_flop_clock_pin]  connect $clock_net
            [$inst findITerm $::spare_flop_output_pin] connect $output_net
            [$inst findITerm $::spare_flop_scan_pin]   connect $output_net
            continue
        }
        set net [expr {$name in $::spare_high_gates ? $high_net : $low_net}]
        foreach mterm [input_mterms [$inst getMaster]] {
            [$inst findITerm [$mterm getName]] connect $net
        }
        $inst setDoNotTouch 1
    }
    # The tie nets are held once every gate input is on them.
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    puts [format "spares: group %s at (%.3f, %.3f) um on %d row%s" $number \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $rows [expr {$rows > 1 ? "s" : ""}]]
    return [list $cx $cy]
}

# ----------------------------------------------------------------------------
# Plan: groups on a staggered grid, then wherever a row is still out of reach
# ----------------------------------------------------------------------------
# Diamonds of radius spare_grid_um tile the plane when their centres stand
# twice that apart along a line and the lines that apart, every other line
# shifted by one radius. A grid point takes the free place nearest it, if that
# place reaches a row point that no group reaches yet. Then, while a row point
# is out of reach, the lowest and westmost such point is reached by the place
# that reaches the most such points, of the places nearest the points of a
# small diamond round it.
proc take_place {place} {
    lassign $place cost x ys rows cx cy positions ends
    foreach y $ys end $ends {
        dict lappend ::taken $y [list $x $end]
        dict set ::runs $y [free_runs $y]
    }
}

set around {}
set around_step [expr {round($spare_grid_um * $dbu / 5)}]
for {set dx -4} {$dx <= 4} {incr dx} {
    for {set dy -4} {$dy <= 4} {incr dy} {
        if {abs($dx) + abs($dy) <= 4} {
            lappend around [expr {$dx * $around_step}] [expr {$dy * $around_step}]
        }
    }
}

proc plan {phase_x phase_y} {
    set ::unreached $::all_points
    set core [$::block getCoreArea]
    set grid [expr {round($::spare_grid_um * $::dbu)}]
    set places {}
    set on_grid 0
    for {set line 0} {[$core yMin] + $phase_y + ($line - 1) * $grid <= [$core yMax] + $grid} {incr line} {
        set gy [expr {[$core yMin] + $phase_y + ($line - 1) * $grid}]
        for {set gx [expr {[$core xMin] + $phase_x + ($line % 2) * $grid - 2 * $grid}]} {$gx <= [$core xMax] + $grid} {incr gx [expr {2 * $grid}]} {
            set place [nearest_place $gx $gy]
            if {$place eq "" || ![reached_by {*}[lrange $place 4 5] 1]} continue
            take_place $place
            lappend places $place
            incr on_grid
        }
    }
    while {[dict size $::unreached]} {
        if {[llength $places] >= $::spare_max_groups} {
            return [list $places $on_grid 0]
        }
        lassign [first_unreached] px py
        set best ""
        set best_count 0
        foreach {dx dy} $::around {
            set place [nearest_place [expr {$px + $dx}] [expr {$py + $dy}]]
            if {$place eq ""} continue
            lassign [lrange $place 4 5] cx cy
            if {abs($cx - $px) + abs($cy - $py) > $::reach} continue
            set count [reached_by $cx $cy]
            if {$count > $best_count} {
                set best $place
                set best_count $count
            }
        }
        if {$best eq ""} {
            error [format "spares: no free place reaches the row point (%.3f, %.3f) um" \
                [expr {double($px) / $::dbu}] [expr {double($py) / $::dbu}]]
        }
        reached_by {*}[lrange $best 4 5] 1
        take_place $best
        lappend places $best
    }
    return [list $places $on_grid 1]
}

# The grid's phase is chosen from a few, each planned on the free rows as
# they are now: the plan with the fewest groups wins, the first on a tie.
set free_taken $taken
set free_runs  $runs
set best_plan ""
set grid [expr {round($spare_grid_um * $dbu)}]
foreach fraction_x {0 1 2 3} {
    foreach fraction_y {0 1} {
        set taken $free_taken
        set runs  $free_runs
        set phase_x [expr {$fraction_x * $grid / 2}]
        set phase_y [expr {$fraction_y * $grid / 2}]
        lassign [plan $phase_x $phase_y] places on_grid complete
        puts [format "spares: grid phase (%.1f, %.1f) um, %d groups, %d on the grid%s" \
            [expr {double($phase_x) / $dbu}] [expr {double($phase_y) / $dbu}] \
            [llength $places] $on_grid [expr {$complete ? "" : ", short of reach"}]]
        if {$complete && ($best_plan eq "" || [llength $places] < [llength [lindex $best_plan 0]])} {
            set best_plan [list $places $on_grid]
        }
    }
}
if {$best_plan eq ""} {
    error "spares: no phase of the grid reaches every row point within $spare_max_groups groups"
}
lassign $best_plan places grid_groups

# The groups go into the database in the plan's order, on the free rows as
# they were before the plan.
set taken $free_taken
set runs  $free_runs
set centres {}
foreach place $places {
    take_place $place
    lappend centres [make_group $place]
}

# ----------------------------------------------------------------------------
# Check and supplies
# ----------------------------------------------------------------------------
# The reach is measured again over every sample point against every centre.
set worst 0
dict for {y xs} $all_points {
    foreach x $xs {
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
}
if {$worst > $reach} {
    error "spares: a row point lies [expr {double($worst) / $dbu}] um from the nearest group"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts [format "spares: %d groups (%d on the grid, %d added for reach, %d folded), %d cells, worst row point %.2f um from a centre plus %.3f um of row and step" \
    $group_count $grid_groups [expr {$group_count - $grid_groups}] $folded $spare_cells \
    [expr {double($worst) / $dbu}] [expr {double($row_height / 2 + $step / 2) / $dbu}]]
write_stage
