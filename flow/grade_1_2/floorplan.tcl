# ----------------------------------------------------------------------------
# floorplan.tcl  Floorplan of the 1,100 MHz grade on release 1.0's die
# ----------------------------------------------------------------------------
# The grade is a drop-in for release 1.0: the die and the pins are not sized
# from its netlist but taken from release 1.0's floorplan DEF, which
# GRADE_DROP_IN names. Tracks, macros, taps and reserved tracks follow 1.0's
# rules on that die, so they come out in the same places.

source [file join [file dirname [info script]] .. read_design.tcl]

# ----------------------------------------------------------------------------
# Area after the scan swap
# ----------------------------------------------------------------------------
# The outline is sized from the netlist as it will be once every DFFHQN flop
# is an SDFH flop, so the swap's area comes from the LEF views of both.
set cell_area   0.0
set macro_area  0.0
set swap_area   0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[string match "${plain_flop_prefix}*" [$master getName]]} {
        set twin [scan_twin [$master getName]]
        set swap_area [expr {$swap_area + [area_um2 $twin] - [area_um2 $master]}]
        incr plain_flops
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area   [area_um2 [[ord::get_db] findMaster $tap_master]]

# The die of release 1.0, read from its DEF, with 1.0's core margin inside.
proc def_units_and_die {path} {
    set file [open $path]
    set units ""
    set die   ""
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> value]} {
            set units $value
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            break
        }
    }
    close $file
    if {$units eq "" || $die eq ""} {
        error "floorplan: $path has no units or no rectangular DIEAREA"
    }
    return [list $units $die]
}

set drop_in $::env(GRADE_DROP_IN)
lassign [def_units_and_die $drop_in] drop_in_units drop_in_die
lassign $drop_in_die die_x0 die_y0 die_x1 die_y1
if {$die_x0 != 0 || $die_y0 != 0} {
    error "floorplan: the die of $drop_in does not start at the origin"
}
set die_width   [expr {double($die_x1) / $drop_in_units}]
set die_height  [expr {double($die_y1) / $drop_in_units}]
set core_rows   [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_sites  [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
    error [format "floorplan: the die %.3f x %.3f um is not a whole core of sites and rows with %.3f um margins" \
        $die_width $die_height $core_margin]
}
set taps [expr {int($core_rows * (ceil($core_width / (2 * $tap_distance)) + 1 + 4))}]

puts [format "floorplan: cells %.1f um2, scan swap %+.1f um2 (%d flops), taps %.1f um2 (%d estimated), macros %.1f um2" \
    $cell_area $swap_area $plain_flops [expr {$taps * $tap_area}] $taps $macro_area]
puts [format "floorplan: die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# M2 carries six tracks between the rails of a row and one on each rail, as the
# cells' pin grid wants. The M7 grid is set so that a track runs through the
# centre of the north edge, where the clock pin sits.
set m2_pitch 0.036
for {set track 0} {$track < 6} {incr track} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 \
        -y_offset [expr {0.045 + $track * $m2_pitch}] -y_pitch $row_height
}
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0 -y_pitch $row_height
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

set centre_dbu [expr {round($die_width * $dbu / 2)}]
set m7_offset  [expr {double($centre_dbu % 64) / $dbu}]
make_tracks M7 -x_offset $m7_offset -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.020 -x_pitch 0.080 -y_offset 0.020 -y_pitch 0.080
make_tracks M9 -x_offset 0.020 -x_pitch 0.080 -y_offset 0.020 -y_pitch 0.080

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Banks stand in back-to-back pairs, R0 with its pins to the west and MY with
# its pins to the east, four against the north edge and four against the
# south edge. Maps (north) and counters (south) form one more such pair east of
# the banks. A channel between facing pin edges is sized to its pins.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid {mode round}} {
    set steps [tcl::mathfunc::$mode [expr {$value / $grid}]]
    return [format %.3f [expr {$steps * $grid}]]
}

set banks    [macros_of fakeram_256x64]
set maps     [macros_of fakeram7_256x32]
set counters [macros_of fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $maps] != 2 || [llength $counters] != 2} {
    error "floorplan: expected 8 banks, 2 maps and 2 counters, found [llength $banks], [llength $maps] and [llength $counters]"
}

set bank_master    [[lindex $banks 0] getMaster]
set map_master     [[lindex $maps 0] getMaster]
set counter_master [[lindex $counters 0] getMaster]
set bank_width     [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height    [expr {double([$bank_master getHeight]) / $dbu}]
set map_width      [expr {double([$map_master getWidth]) / $dbu}]
set counter_width  [expr {double([$counter_master getWidth]) / $dbu}]
set counter_height [expr {double([$counter_master getHeight]) / $dbu}]

proc channel_width {pins} {
    set width [expr {max(2 * $::macro_halo, $pins * $::channel_um_per_pin)}]
    return [snap $width $::site_width ceil]
}
set middle_channel [channel_width [expr {2 * [signal_pin_count $bank_master]}]]
set north_channel  [channel_width [expr {[signal_pin_count $bank_master] + [signal_pin_count $map_master]}]]
set south_channel  [channel_width [expr {[signal_pin_count $bank_master] + [signal_pin_count $counter_master]}]]

set group_width [expr {4 * $bank_width + $middle_channel + max($north_channel + 2 * $map_width, $south_channel + 2 * $counter_width)}]
set group_x     [snap [expr {$core_margin + ($core_width - $group_width) / 2}] $site_width]

# Macro pins on M4 sit on the M4 tracks when the macro's y is a multiple of
# the M4 pitch.
set north_y [snap [expr {$core_margin + $core_height - $bank_height}] 0.048 floor]
set south_y [snap $core_margin 0.048 ceil]

set pair_x [list $group_x [expr {$group_x + 2 * $bank_width + $middle_channel}]]
foreach row {north south} row_y [list $north_y $south_y] row_banks [list [lrange $banks 0 3] [lrange $banks 4 7]] {
    foreach {west_bank east_bank} $row_banks x $pair_x {
        place_macro -macro_name [$west_bank getName] -location [list $x $row_y] -orientation R0 -exact
        place_macro -macro_name [$east_bank getName] -location [list [expr {$x + $bank_width}] $row_y] -orientation MY -exact
    }
}

set east_x [expr {$group_x + 4 * $bank_width + $middle_channel}]
lassign $maps west_map east_map
place_macro -macro_name [$west_map getName] -location [list [expr {$east_x + $north_channel}] $north_y] -orientation R0 -exact
place_macro -macro_name [$east_map getName] -location [list [expr {$east_x + $north_channel + $map_width}] $north_y] -orientation MY -exact
lassign $counters west_counter east_counter
place_macro -macro_name [$west_counter getName] -location [list [expr {$east_x + $south_channel}] $south_y] -orientation R0 -exact
place_macro -macro_name [$east_counter getName] -location [list [expr {$east_x + $south_channel + $counter_width}] $south_y] -orientation MY -exact

puts [format "floorplan: channels %.2f um between bank pairs, %.2f um north and %.2f um south before maps and counters" \
    $middle_channel $north_channel $south_channel]

# ----------------------------------------------------------------------------
# Taps and row cuts
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin takes the layer, shape and place that it has in release 1.0's
# DEF. A port that the DEF lacks, or a pin there that is not a port here,
# stops the stage, as does a shape that the copy cannot take as written.
proc def_pins {path} {
    set file  [open $path]
    set text  [read $file]
    close $file
    set first [string first "\nPINS " $text]
    set last  [string first "\nEND PINS" $text]
    if {$first < 0 || $last < 0} {
        error "floorplan: $path has no PINS section"
    }
    set pins [dict create]
    foreach entry [lrange [split [string range $text $first $last] ";"] 0 end-1] {
        if {![regexp {^\s*(?:PINS \d+ )?\s*- (\S+) \+ NET} [string trim $entry] -> name]} {
            if {[regexp {PINS \d+} $entry] && ![regexp { - } $entry]} continue
            error "floorplan: unread pin entry in $path: [string range [string trim $entry] 0 80]"
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]} {
            error "floorplan: pin $name in $path has no single layer shape"
        }
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient]} {
            error "floorplan: pin $name in $path is not placed"
        }
        if {[regexp -all {\+ LAYER} $entry] != 1 || $orient ne "N"} {
            error "floorplan: pin $name in $path has a shape that the copy cannot take (orientation $orient)"
        }
        dict set pins [string map {"\\" ""} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
    }
    return $pins
}

set drop_in_pins [def_pins $drop_in]
if {$drop_in_units != $dbu} {
    error "floorplan: $drop_in counts $drop_in_units units a micron, the database $dbu"
}
set tech [[ord::get_db] getTech]
set copied 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $drop_in_pins $name]} {
        error "floorplan: port $name has no pin in $drop_in"
    }
    lassign [dict get $drop_in_pins $name] layer_name x0 y0 x1 y1 status
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "floorplan: pin $name is on $layer_name, which the technology lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # The database keeps a pin that DEF writes as FIXED as FIRM.
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    dict unset drop_in_pins $name
    incr copied
}
if {[dict size $drop_in_pins]} {
    error "floorplan: pins of $drop_in that are not ports here: [dict keys $drop_in_pins]"
}
puts "floorplan: $copied pins copied from [file tail $drop_in]"

# ----------------------------------------------------------------------------
# Reserved M6 and M7 tracks
# ----------------------------------------------------------------------------
# Every fourth M6 and M7 track belongs to nets that cross the block at the top
# level. A routing obstruction of one wire's width covers each across the whole
# die, so that neither the router nor the power grid puts metal there. On M7 the
# count starts from the clock pin's track, which stays free.
set die [$block getDieArea]
foreach layer_name $reserved_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set origin 0
    } else {
        set tracks [$grid getGridX]
        set origin [lsearch -exact $tracks $centre_dbu]
        if {$origin < 0} {
            error "floorplan: no $layer_name track at the centre of the north edge"
        }
    }
    set reserved 0
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        if {($index - $origin - $reserved_track_phase) % $reserved_track_period != 0} continue
        set track [lindex $tracks $index]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
        } else {
            odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
        }
        incr reserved
    }
    puts "floorplan: $reserved of [llength $tracks] $layer_name tracks reserved"
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. padding.tcl]

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
set taps_placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr taps_placed
    }
}
set utilisation [expr {($cell_area + $swap_area + $macro_area + $taps_placed * $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d taps placed, utilisation %.2f%% after the scan swap" $taps_placed [expr {100 * $utilisation}]]

write_stage
