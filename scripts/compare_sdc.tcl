# ----------------------------------------------------------------------------
# compare_sdc.tcl  Standalone SDC against the project's constraints
# ----------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set design      $::env(DESIGN_TOP)
set netlist     [setting COMPARE_NETLIST build/flow/final.v]
set spef        [setting COMPARE_SPEF build/views/$design.spef]
set sdc_folder  [setting COMPARE_SDC_DIR build/views]
set summary     [setting COMPARE_SUMMARY build/views/sdc_correlation.txt]
set modes       [setting COMPARE_MODES {func shift}]
set project_sdc [setting COMPARE_PROJECT_SDC_DIR constraints]
set corners     [setting COMPARE_CORNERS {SS FF}]
set tolerance   1.0
set sessions    [file rootname $summary]

# Commands that a standalone SDC may hold
set sdc_commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_output_delay set_max_delay set_min_delay
    set_max_time_borrow set_min_pulse_width set_multicycle_path set_propagated_clock
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
    set_min_capacitance set_max_fanout set_max_transition set_operating_conditions
    set_port_fanout_number set_resistance set_timing_derate set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group set_voltage
    set_units current_design get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    get_lib_pins get_libs all_inputs all_outputs all_clocks all_registers
}

proc constraints_of {mode source} {
    if {$source eq "project"} {
        return [file join $::project_sdc $::design\_$mode.sdc]
    }
    return $::sdc_folder/$::design\_$mode.sdc
}

# ----------------------------------------------------------------------------
# One session: a mode and corner from one set of constraints
# ----------------------------------------------------------------------------
# The project's constraints run as sign-off runs them, after the flag of the
# built tree. The standalone SDC runs without it and without the mean arrival
# procedure, and each command it runs at its top level is noted.
proc run_session {mode corner source figures} {
    # Design at one corner
    suppress_message STA 1212
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set liberty [dict get {SS PNR_LIBERTY FF FAST_PNR_LIBERTY} $corner]
    foreach file $::env($liberty) {
        read_liberty $file
    }
    read_verilog $::netlist
    link_design $::design
    read_spef $::spef

    # Constraints
    set sdc [constraints_of $mode $source]
    set ::foreign {}
    if {$source eq "project"} {
        set ::clock_tree_built 1
        uplevel #0 [list source $sdc]
    } else {
        trace add execution source enterstep note_command
        uplevel #0 [list source $sdc]
        trace remove execution source enterstep note_command
    }

    # Checks that sign-off times besides setup and hold
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # The project's constraints ask for arrivals before their last commands,
    # and the timer keeps the parasitics it reduced then. The SPEF is read
    # again, so that both sets of constraints are timed from fresh parasitics.
    read_spef $::spef

    # Figures
    set channel [open $figures w]
    puts $channel [list foreign $::foreign]
    foreach {key value} [session_figures] {
        puts $channel [list $key $value]
    }
    close $channel
}

proc note_command {command operation} {
    if {[info level] != 1} return
    set name [lindex $command 0]
    if {$name ni $::sdc_commands && $name ni $::foreign} {
        lappend ::foreign $name
    }
}

# Worst slacks in ps, overall, by path group and on port paths, and the
# timer's endpoints: timed where a setup or hold slack is finite.
proc ps {slack} {
    if {abs($slack) > 1e20} {
        return none
    }
    return [format %.3f $slack]
}

proc worst {ends} {
    if {![llength $ends]} {
        return none
    }
    return [ps [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]]
}

proc session_figures {} {
    set figures {}
    foreach {check side} {setup max hold min} {
        lappend figures ${check}_slack [ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    }
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
            lappend figures ${check}_slack_[string map {" " _} $group] [worst $ends]
        }
    }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1]
        lappend figures ${check}_slack_inputs [worst $ends]
        set ends [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]
        lappend figures ${check}_slack_outputs [worst $ends]
    }
    # Endpoints
    set timed 0
    set unconstrained 0
    foreach pin [sta::endpoints] {
        if {abs([get_property $pin slack_max]) < 1e20 || abs([get_property $pin slack_min]) < 1e20} {
            incr timed
        } else {
            incr unconstrained
        }
    }
    lappend figures timed_endpoints $timed unconstrained_endpoints $unconstrained
    return $figures
}

if {[info exists ::env(COMPARE_SESSION)]} {
    run_session {*}$::env(COMPARE_SESSION) $::env(COMPARE_FIGURES)
    exit 0
}

# ----------------------------------------------------------------------------
# Sessions, one corner loaded in each
# ----------------------------------------------------------------------------
# Each mode, corner and set of constraints is timed in a fresh session of
# this timer, which runs this script again.
file mkdir $sessions
set timer [list [info nameofexecutable] -exit -no_init -no_splash -threads [sta::thread_count]]
set script [file normalize [info script]]
set failures {}

# Inputs
foreach input [list $netlist $spef] {
    if {![file exists $input]} {
        lappend failures "inputs: FAIL $input is missing"
    }
}
foreach mode $modes {
    foreach source {project standalone} {
        if {![file exists [constraints_of $mode $source]]} {
            lappend failures "inputs: FAIL [constraints_of $mode $source] is missing"
        }
    }
}

set results [dict create]
if {![llength $failures]} {
    foreach mode $modes {
        foreach corner $corners {
            foreach source {project standalone} {
                set name    ${mode}_${corner}_$source
                set figures $sessions/$name.txt
                file delete $figures
                set ::env(COMPARE_SESSION) [list $mode $corner $source]
                set ::env(COMPARE_FIGURES) $figures
                set started [clock seconds]
                if {[catch { exec {*}$timer $script >& $sessions/$name.log } message]} {
                    lappend failures "$mode $corner $source: FAIL the session stopped, see $sessions/$name.log"
                }
                if {[file exists $figures]} {
                    set channel [open $figures]
                    dict set results $mode $corner $source [read $channel]
                    close $channel
                } else {
                    dict set results $mode $corner $source {}
                }
                puts "compare_sdc: $name in [expr {[clock seconds] - $started}] s"
            }
        }
    }
    unset ::env(COMPARE_SESSION) ::env(COMPARE_FIGURES)
}

# ----------------------------------------------------------------------------
# Standalone form of each SDC
# ----------------------------------------------------------------------------
# Only SDC commands at the top level, no path of a machine, and the banner of
# a generated file.
foreach mode $modes {
    set sdc [constraints_of $mode standalone]
    if {![file exists $sdc]} continue
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set problems {}
    set foreign {}
    foreach corner $corners {
        if {[dict exists $results $mode $corner standalone foreign]} {
            set foreign [dict get $results $mode $corner standalone foreign]
            break
        }
    }
    if {[llength $foreign]} {
        lappend problems "runs [join $foreign {, }], which SDC lacks"
    }
    if {[regexp -line {^.*(/opt/|/work/|/home/|/tmp/|/var/|/usr/|/root/).*$} $text line]} {
        lappend problems "names a path of this machine: [string trim $line]"
    }
    if {![regexp -line {^# Generated by make views } $text]} {
        lappend problems "has no banner of a generated file"
    }
    foreach problem $problems {
        lappend failures "$mode standalone: FAIL [file tail $sdc] $problem"
    }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Slacks agree within the tolerance, counts exactly. A figure that only one
# session has, or neither, fails.
proc differs {key project standalone} {
    if {$project eq "" || $standalone eq ""} {
        return "missing"
    }
    if {[string match *_endpoints $key]} {
        if {$project == $standalone} {
            return ""
        }
        return [format %+d [expr {$standalone - $project}]]
    }
    if {$project eq "none" || $standalone eq "none"} {
        if {$project eq $standalone} {
            return ""
        }
        return "one has no path"
    }
    set difference [expr {$standalone - $project}]
    if {abs($difference) > $::tolerance} {
        return [format %+.3f $difference]
    }
    return ""
}

proc figure {figures key} {
    if {[dict exists $figures $key]} {
        return [dict get $figures $key]
    }
    return ""
}

set row_format "%-6s %-6s  %9s %10s  %9s %10s  %9s %10s  %9s %10s  %s"
set table      {}
set detail     {}
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $results $mode $corner]} continue
        set project    [dict remove [dict get $results $mode $corner project] foreign]
        set standalone [dict remove [dict get $results $mode $corner standalone] foreign]
        set verdict PASS
        if {![dict size $project] || ![dict size $standalone]} {
            set verdict FAIL
        }
        foreach key [lsort -unique [concat [dict keys $project] [dict keys $standalone]]] {
            set left       [figure $project $key]
            set right      [figure $standalone $key]
            set difference [differs $key $left $right]
            set mark       PASS
            if {$difference ne ""} {
                set mark    FAIL
                set verdict FAIL
                lappend failures "$mode $corner $key: FAIL project $left, standalone $right ($difference)"
            }
            set shown -
            if {[string match *_endpoints $key] && [string is integer -strict $left] && [string is integer -strict $right]} {
                set shown [expr {$right - $left}]
            } elseif {[string is double -strict $left] && [string is double -strict $right]} {
                set shown [format %.3f [expr {$right - $left}]]
            }
            lappend detail [format "%-6s %-6s %-26s %10s %10s %10s  %s" $mode $corner $key $left $right $shown $mark]
        }
        set pairs {}
        foreach key {setup_slack hold_slack timed_endpoints unconstrained_endpoints} {
            lappend pairs [figure $project $key] [figure $standalone $key]
        }
        lappend table [format $row_format $mode $corner {*}$pairs $verdict]
    }
}

# Summary
set lines {}
lappend lines "Standalone SDC in $sdc_folder against the project's constraints, each mode and"
lappend lines "corner timed in a fresh session from $netlist and $spef."
lappend lines "Slacks in ps agree within $tolerance ps, and endpoint counts exactly. Endpoints are"
lappend lines "the timer's, timed where a setup or hold slack is finite and unconstrained otherwise."
lappend lines ""
lappend lines [format "%-13s  %20s  %20s  %20s  %20s" "" "worst setup slack" "worst hold slack" "timed endpoints" "unconstrained"]
lappend lines [format $row_format mode corner {*}[lrepeat 4 project standalone] verdict]
lappend lines {*}$table
lappend lines ""
lappend lines [format "%-6s %-6s %-26s %10s %10s %10s  %s" mode corner figure project standalone difference verdict]
lappend lines {*}$detail
lappend lines ""
lappend lines {*}$failures
set status PASS
if {[llength $failures]} {
    set status FAIL
}
set pairs [expr {[llength $modes] * [llength $corners]}]
lappend lines "sdc_correlation: $status, $pairs modes and corners compared, [llength $failures] failures"

file mkdir [file dirname $summary]
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
