# ----------------------------------------------------------------------------
# eco_1_1.tcl  Release 1.1 gate patch on the routed 1.0 layout
# ----------------------------------------------------------------------------

set both_corners 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] padding.tcl]

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports
set record [open [file join [file dirname $::env(STAGE_OUTPUT)] eco_changes.txt] w]

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: [$inst getName] has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: [$inst getName]/$pin_name is not connected"
    }
    return $net
}

proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Global routes of the unchanged layout
# ----------------------------------------------------------------------------
# The routes of the edit are found against these at the end of the session.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sources of the new terms
# ----------------------------------------------------------------------------
# The decide registers hold their values inverted on QN. The map entry's
# valid bit is taken again from both macros' bit 31 and the select register,
# so that the patch rests on named pins alone.
set host_flop     [find_instance {u_action_dispatch.decide_host$*}]
set redirect_flop [find_instance {u_action_dispatch.decide_redirect$*}]
set select_flop   [find_instance {u_map_lookup.entry_from_cpu$*}]
set device_map    [find_instance {u_map_lookup.u_device_map.u_macro}]
set cpu_map       [find_instance {u_map_lookup.u_cpu_map.u_macro}]

set host_n        [pin_net $host_flop QN]
set redirect_n    [pin_net $redirect_flop QN]
set select_n      [pin_net $select_flop QN]
set device_valid  [pin_net $device_map {rd_out[31]}]
set cpu_valid     [pin_net $cpu_map {rd_out[31]}]

# ----------------------------------------------------------------------------
# New gates
# ----------------------------------------------------------------------------
# A miss joins the host term and leaves the redirect term, so every old load
# of decide_redirect sees a hit and every old load of decide_host sees a PASS
# or a miss. Free, transmit, CPU, class and target logic then give the 1.1
# rule unchanged:
#   host_n'     = host_n & (redirect_n | entry_valid)
#   redirect_n' = redirect_n | !entry_valid
set new_cells {
    u_eco_1_1_map_select      INVx1_ASAP7_75t_R
    u_eco_1_1_cpu_entry_valid AND2x2_ASAP7_75t_R
    u_eco_1_1_entry_valid     AO21x1_ASAP7_75t_R
    u_eco_1_1_entry_invalid   INVx1_ASAP7_75t_R
    u_eco_1_1_redirect_hit_n  OR2x2_ASAP7_75t_R
    u_eco_1_1_host_n          OA21x2_ASAP7_75t_R
}
set db [ord::get_db]
array set cell {}
foreach {name master_name} $new_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "eco: no master $master_name"
    }
    set cell($name) [odb::dbInst_create $block $master $name]
    puts $record "cell added $name $master_name"
}

set new_nets {}
proc new_net {name} {
    global new_nets record
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    lappend new_nets $net
    puts $record "net added $name"
    return $net
}
set map_select     [new_net eco_1_1_map_select]
set cpu_hit        [new_net eco_1_1_cpu_entry_valid]
set entry_valid    [new_net eco_1_1_entry_valid]
set entry_invalid  [new_net eco_1_1_entry_invalid]
set redirect_hit_n [new_net eco_1_1_redirect_hit_n]
set host_n_new     [new_net eco_1_1_host_n]

proc join_pin {inst pin_name net} {
    [$inst findITerm $pin_name] connect $net
}

join_pin $cell(u_eco_1_1_map_select)      A  $select_n
join_pin $cell(u_eco_1_1_map_select)      Y  $map_select
join_pin $cell(u_eco_1_1_cpu_entry_valid) A  $map_select
join_pin $cell(u_eco_1_1_cpu_entry_valid) B  $cpu_valid
join_pin $cell(u_eco_1_1_cpu_entry_valid) Y  $cpu_hit
join_pin $cell(u_eco_1_1_entry_valid)     A1 $select_n
join_pin $cell(u_eco_1_1_entry_valid)     A2 $device_valid
join_pin $cell(u_eco_1_1_entry_valid)     B  $cpu_hit
join_pin $cell(u_eco_1_1_entry_valid)     Y  $entry_valid
join_pin $cell(u_eco_1_1_entry_invalid)   A  $entry_valid
join_pin $cell(u_eco_1_1_entry_invalid)   Y  $entry_invalid

# ----------------------------------------------------------------------------
# Loads moved to the new terms
# ----------------------------------------------------------------------------
# Every functional load moves. A scan input stays on the register's own QN,
# also where a repeater had carried it, so that the chains shift as before.
set touched_nets [list $host_n $redirect_n]

proc move_loads {old_net new_net} {
    global record touched_nets
    set moved 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [is_scan_input $iterm]} continue
        $iterm disconnect
        $iterm connect $new_net
        incr moved
    }
    puts $record "loads moved [$old_net getName] -> [$new_net getName]: $moved"

    # Scan inputs behind repeaters of the moved loads go back to the QN net
    set stack [list [list $new_net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inverted
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_scan_input $iterm]} {
                if {$net eq $new_net} continue
                if {$inverted} {
                    error "eco: scan input of [$inst getName] hangs on an inverted copy of [$old_net getName]"
                }
                lappend touched_nets $net
                $iterm disconnect
                $iterm connect $old_net
                puts $record "scan input [$inst getName]/SI moved [$net getName] -> [$old_net getName]"
            } elseif {[is_repeater $inst]} {
                set output [$inst findITerm Y]
                set next [$output getNet]
                if {$next ne "NULL" && $next ne ""} {
                    set flip [regexp {^INV} [[$inst getMaster] getName]]
                    lappend stack [list $next [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
}

move_loads $redirect_n $redirect_hit_n
move_loads $host_n $host_n_new

join_pin $cell(u_eco_1_1_redirect_hit_n)  A  $redirect_n
join_pin $cell(u_eco_1_1_redirect_hit_n)  B  $entry_invalid
join_pin $cell(u_eco_1_1_redirect_hit_n)  Y  $redirect_hit_n
join_pin $cell(u_eco_1_1_host_n)          A1 $redirect_n
join_pin $cell(u_eco_1_1_host_n)          A2 $entry_valid
join_pin $cell(u_eco_1_1_host_n)          B  $host_n
join_pin $cell(u_eco_1_1_host_n)          Y  $host_n_new

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Placement of the new gates
# ----------------------------------------------------------------------------
# Each gate starts at the centre of the cells it connects. Fill is taken out
# around it, every other cell is locked, and the legaliser moves only the new
# gates. The padding of the release applies, since it is set again above.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fill_patterns $fill_cells
proc is_fill {inst} {
    foreach pattern $::fill_patterns {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Two rows up and down and 1.5 um to each side hold every gate with its
# neighbours' padding.
set window_x [expr {round(1.5 * $dbu)}]
set window_y [expr {round(0.6 * $dbu)}]
set removed_fill 0
foreach {name master_name} $new_cells {
    set inst $cell($name)
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [pin_centre $other] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: $name has no placed neighbour"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $record "cell placed $name start [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] um"

    foreach other [$block getInsts] {
        if {![is_fill $other]} continue
        set box [$other getBBox]
        if {[$box xMax] <= $x - $window_x || [$box xMin] >= $x + $window_x} continue
        if {[$box yMax] <= $y - $window_y || [$box yMin] >= $y + $window_y} continue
        puts $record "fill removed [$other getName]"
        odb::dbInst_destroy $other
        incr removed_fill
    }
}
puts "eco: [llength [dict keys $new_cells]] gates added, $removed_fill fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
    if {[info exists cell([$inst getName])]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach {name master_name} $new_cells {
    lassign [$cell($name) getLocation] x y
    puts $record "cell legal $name [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] um [$cell($name) getOrient]"
}

filler_placement -prefix ECO_1_1_FILLER_ $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
# Nets that lost a pin lose their wires and are routed again, since their old
# wire still reaches that pin. Nets that only gained one keep their wires and
# get a branch. Wires of every other net are loaded as they are.
foreach net [list $select_n $device_valid $cpu_valid] {
    puts $record "net branched [$net getName]"
}
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    puts $record "net rerouted [$net getName]"
}
global_route -end_incremental
detailed_route \
    -output_drc      $reports/eco_1_1_drc.rpt \
    -droute_end_iter $droute_end_iteration \
    -verbose         1

set antenna_nets [check_antennas -report_file $reports/eco_1_1_antennas.txt]
set report     [open $reports/eco_1_1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $violations routing violations, $antenna_nets antenna violations"
close $record
if {$violations || $antenna_nets} {
    error "eco: the patch's routes break the rules, nothing written"
}

# ----------------------------------------------------------------------------
# Timing and design rules before writing
# ----------------------------------------------------------------------------
# Paths through the new gates are read on extracted wires at both corners, in
# the layout constraints and then in each mode. The stage stops on a setup or
# hold slack under the margin, or on any slew, capacitance or fanout
# violation, since a repair would add cells beyond the patch.
set margin_ps [expr {[info exists ::env(ECO_SLACK_MARGIN_PS)] ? $::env(ECO_SLACK_MARGIN_PS) : 0.0}]
set patch_pins [get_pins u_eco_1_1_*/Y]
if {[llength $patch_pins] != [llength [dict keys $new_cells]]} {
    error "eco: [llength $patch_pins] patch outputs found"
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set misses {}
proc check_patch_paths {label} {
    global patch_pins margin_ps misses
    foreach corner {slow fast} {
        foreach delay {max min} {
            set ends [find_timing_paths -through $patch_pins -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $ends]} {
                lappend misses "$label $corner $delay: no path through the patch"
                continue
            }
            set slack    [get_property [lindex $ends 0] slack]
            set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
            puts [format "%s: %s corner, %s path through the patch %.1f ps at %s" $label $corner $delay $slack $endpoint]
            if {$slack < $margin_ps} {
                lappend misses [format "%s %s %s slack %.1f ps, margin %.1f ps" $label $corner $delay $slack $margin_ps]
            }
        }
    }
    set rules [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts "$label: slew, capacitance and fanout violations [join $rules {, }]"
    if {[tcl::mathop::+ {*}$rules]} {
        lappend misses "$label: slew, capacitance and fanout violations [join $rules {, }]"
    }
}

check_patch_paths eco
report_corner_slacks eco
report_vt_mix eco
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_1_1_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_1_1_hold.txt
report_checks -through $patch_pins -path_delay max -group_path_count 10 -digits 1 > $reports/eco_1_1_patch_setup.txt
report_checks -through $patch_pins -path_delay min -group_path_count 10 -digits 1 > $reports/eco_1_1_patch_hold.txt

# Shift first, since func sets scan_en and test_mode, which shift leaves free
foreach sdc $::env(MODE_SDCS) {
    read_sdc $sdc
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    check_patch_paths eco_$mode
    report_corner_slacks eco_$mode
}
if {[llength $misses]} {
    foreach miss $misses {
        puts "eco: MISS $miss"
    }
    error "eco: [llength $misses] timing or rule misses, nothing written"
}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------
write_stage
set physical_only [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_only $::env(STAGE_OUTPUT).v
puts "eco: wrote $::env(STAGE_OUTPUT).v without taps and fill"
