# ----------------------------------------------------------------------------
# floorplan.tcl  Floorplan of the derivative with a 32-entry window
#                (release 2.0)
# ----------------------------------------------------------------------------
# Release 1.0's floorplan on the derivative's own outline. The outline is
# sized from the netlist at 52% after the scan swap, 1.4 wide to 1 tall, as
# in 1.0. Once the first netlist has fixed it, the derivative's settings hold
# the die as a figure (die_width_um and die_height_um), and this script takes
# that die and reports how far the netlist's own sizing lies from it. The
# macros are found by master and checked by count and size, and the maps and
# counters stand at their own heights against the north and south edges.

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

# Taps depend on the core they fill, so the core is found in a few rounds.
# Each row has a tap every two tap distances, staggered between rows, and an
# endcap at each end and at each side of a macro.
set core_area [expr {($cell_area + $swap_area + $macro_area) / $utilisation_target}]
for {set round 0} {$round < 4} {incr round} {
    set core_height [expr {(-0.8 * $core_margin + sqrt(0.64 * $core_margin ** 2 + 4 * $outline_aspect * $core_area)) / (2 * $outline_aspect)}]
    set core_width  [expr {$core_area / $core_height}]
    set rows        [expr {round($core_height / $row_height)}]
    set taps        [expr {int($rows * (ceil($core_width / (2 * $tap_distance)) + 1 + 4))}]
    set core_area   [expr {($cell_area + $swap_area + $macro_area + $taps * $tap_area) / $utilisation_target}]
}

set core_rows   [expr {round($core_height / $row_height)}]
set core_sites  [expr {round($core_width / $site_width)}]
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, scan swap %+.1f um2 (%d flops), taps %.1f um2 (%d estimated), macros %.1f um2" \
    $cell_area $swap_area $plain_flops [expr {$taps * $tap_area}] $taps $macro_area]
puts [format "floorplan: sized from this netlist, die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# The die that the settings hold, once derived, wins over this netlist's own.
if {[info exists die_width_um] && [info exists die_height_um]} {
    set die_width   $die_width_um
    set die_height  $die_height_um
    set core_rows   [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
    set core_sites  [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
    set core_height [expr {$core_rows * $row_height}]
    set core_width  [expr {$core_sites * $site_width}]
    if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
        error [format "floorplan: the held die %.3f x %.3f um is not a whole core of sites and rows with %.3f um margins" \
            $die_width $die_height $core_margin]
    }
    set taps [expr {int($core_rows * (ceil($core_width / (2 * $tap_distance)) + 1 + 4))}]
    puts [format "floorplan: held by the settings, die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" \
        $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
} else {
    puts "floorplan: no die held by the settings, the netlist's own sizing stands"
}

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
proc macros_of {master_name size count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count macros of $master_name, found [llength $found]"
    }
    set master [[lindex $found 0] getMaster]
    set dbu    [[ord::get_db_block] getDefUnits]
    lassign $size width height
    if {[$master getWidth] != round($width * $dbu) || [$master getHeight] != round($height * $dbu)} {
        error [format "floorplan: %s is %.3f x %.3f um, not %.3f x %.3f um" $master_name \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $width $height]
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid {mode round}} {
    set steps [tcl::mathfunc::$mode [expr {$value / $grid}]]
    return [format %.3f [expr {$steps * $grid}]]
}

set banks    [macros_of $bank_master    $bank_size    8]
set maps     [macros_of $map_master     $map_size     2]
set counters [macros_of $counter_master $counter_size 2]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && [lsearch -exact [concat $banks $maps $counters] $macro] < 0} {
        error "floorplan: macro [$macro getName] of [[$macro getMaster] getName] has no place in the plan"
    }
}

set bank_master    [[lindex $banks 0] getMaster]
set map_master     [[lindex $maps 0] getMaster]
set counter_master [[lindex $counters 0] getMaster]
set bank_width     [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height    [expr {double([$bank_master getHeight]) / $dbu}]
set map_width      [expr {double([$map_master getWidth]) / $dbu}]
set map_height     [expr {double([$map_master getHeight]) / $dbu}]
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
# The maps are taller than the banks, so they stand at their own height
# against the north edge; the counters stand on the south edge like the banks.
set map_y   [snap [expr {$core_margin + $core_height - $map_height}] 0.048 floor]

set pair_x [list $group_x [expr {$group_x + 2 * $bank_width + $middle_channel}]]
foreach row {north south} row_y [list $north_y $south_y] row_banks [list [lrange $banks 0 3] [lrange $banks 4 7]] {
    foreach {west_bank east_bank} $row_banks x $pair_x {
        place_macro -macro_name [$west_bank getName] -location [list $x $row_y] -orientation R0 -exact
        place_macro -macro_name [$east_bank getName] -location [list [expr {$x + $bank_width}] $row_y] -orientation MY -exact
    }
}

set east_x [expr {$group_x + 4 * $bank_width + $middle_channel}]
lassign $maps west_map east_map
place_macro -macro_name [$west_map getName] -location [list [expr {$east_x + $north_channel}] $map_y] -orientation R0 -exact
place_macro -macro_name [$east_map getName] -location [list [expr {$east_x + $north_channel + $map_width}] $map_y] -orientation MY -exact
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
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set west_pins {}
foreach port {cmp0 cmp1 cmp2 cmp3} {
    lappend west_pins [concat ${port}_valid ${port}_ready [bus ${port}_data 96]]
}
set east_pins [list \
    [concat free_valid free_ready [bus free_data 32]] \
    [concat host_valid host_ready [bus host_data 96]] \
    [concat tx_valid tx_ready [bus tx_data 96]] \
    [concat cpu_valid cpu_ready [bus cpu_data 96]]]
set south_pins [list \
    [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
        [bus apb_paddr 16] [bus apb_pwdata 32] [bus apb_prdata 32]] \
    [concat scan_en test_mode [bus scan_in 32] [bus scan_out 32]]]

# Each edge keeps release 1.0's pins in release 1.0's order along it: the
# groups stand in the order that 1.0's layout gives them (west and east from
# south to north, south from west to east), each group in its own order. The
# pins are spread evenly over the edge at a whole number of tracks, with
# pin_corner_um kept free at each corner, and centred on it. rst_n stands on
# the north edge east of the clock, as in 1.0.
set west_order  [concat [lindex $west_pins 3] [lindex $west_pins 0] [lindex $west_pins 2] [lindex $west_pins 1]]
set east_order  [concat [lindex $east_pins 3] [lindex $east_pins 1] [lindex $east_pins 2] [lindex $east_pins 0]]
set south_order [concat [lindex $south_pins 1] [lindex $south_pins 0]]

proc spread_pins {names layer_name side} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set die   [$block getDieArea]
    if {$side in {west east}} {
        set tracks [$grid getGridY]
        set low    [expr {[$die yMin] + round(($::core_margin + $::pin_corner_um) * $dbu)}]
        set high   [expr {[$die yMax] - round(($::core_margin + $::pin_corner_um) * $dbu)}]
    } else {
        set tracks [$grid getGridX]
        set low    [expr {[$die xMin] + round(($::core_margin + $::pin_corner_um) * $dbu)}]
        set high   [expr {[$die xMax] - round(($::core_margin + $::pin_corner_um) * $dbu)}]
    }
    set usable {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend usable $track
        }
    }
    set count [llength $names]
    set step  [expr {([llength $usable] - 1) / ($count - 1)}]
    if {$step < 2} {
        error "floorplan: $count pins do not fit the $side edge at two tracks apart"
    }
    set first [expr {([llength $usable] - 1 - $step * ($count - 1)) / 2}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {3.5 * $width}]
    foreach name $names index [lsearch -all [lrepeat $count x] x] {
        set at [expr {double([lindex $usable [expr {$first + $index * $step}]]) / $dbu}]
        switch $side {
            west  { set location [list 0 $at];  set size [list $depth $width] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $at]; set size [list $depth $width] }
            south { set location [list $at 0];  set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    }
    puts [format "floorplan: %d pins on the %s edge, %d tracks apart, from %.3f to %.3f um" $count $side $step \
        [expr {double([lindex $usable $first]) / $dbu}] [expr {double([lindex $usable [expr {$first + $step * ($count - 1)}]]) / $dbu}]]
}

spread_pins $west_order  $pin_layer_horizontal west
spread_pins $east_order  $pin_layer_horizontal east
spread_pins $south_order $pin_layer_vertical   south

place_pin -pin_name clk -layer $clock_pin_layer \
    -location [list [expr {double($centre_dbu) / $dbu}] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names rst_n -region [format "top:%.3f-%.3f" \
    [expr {double($centre_dbu) / $dbu + $pin_corner_um}] [expr {$die_width - $core_margin - $pin_corner_um}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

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
