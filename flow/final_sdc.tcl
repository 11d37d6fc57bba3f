# ----------------------------------------------------------------------------
# final_sdc.tcl  Standalone constraints of each mode for hand-off
# ----------------------------------------------------------------------------

set design  $::env(DESIGN_TOP)
set netlist $::env(VIEW_NETLIST)
set spef    $::env(VIEW_SPEF)
set here    [file normalize [info script]]

# ----------------------------------------------------------------------------
# Commands by kind
# ----------------------------------------------------------------------------
# Constraint commands are written out, queries are kept as the text that asked
# for their objects, and plain Tcl is resolved away.
set constraint_commands {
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
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design
}

# ----------------------------------------------------------------------------
# Recorder
# ----------------------------------------------------------------------------
# Each constraint command that a constraints file runs at its top level is
# taken with its words as substituted, and the file and line it stands on.
# The same commands inside procs, such as the mean arrival procedure's, are left
# to the timer.
set recorded      {}
set object_text   [dict create]
set reference_pin [dict create]
set call_stack    {}

# The file and line of a command that a constraints file runs itself, or
# nothing for a command run inside another, such as a query inside a proc.
proc command_location {name} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame proc] && [dict get $frame proc] in {::record_call ::command_location}} continue
        if {[dict get $frame type] eq "eval" && [string match "record_call *" [dict get $frame cmd]]} continue
        break
    }
    if {$level == 0 || [dict get $frame type] ne "source"} {
        return {}
    }
    if {[file dirname [dict get $frame file]] ne $::constraint_folder} {
        return {}
    }
    if {![regexp {^\s*(\S+)} [dict get $frame cmd] -> written] || $written ne $name} {
        return {}
    }
    return [list [dict get $frame file] [dict get $frame line]]
}

# A command that runs again under its own name, as some of the timer's
# wrappers do, stands on the same line and is taken once.
proc record_call {command args} {
    set operation [lindex $args end]
    if {$operation eq "enter"} {
        set location {}
        if {[info level] == 1} {
            set location [command_location [lindex $command 0]]
        }
        if {[llength $location] && $location in $::call_stack} {
            set location {}
        }
        lappend ::call_stack $location
        if {[llength $location] && [namespace tail [lindex $command 0]] in $::constraint_commands} {
            lappend ::recorded [list {*}$location [lmap word $command { sdc_word $word }]]
        }
        return
    }
    set location    [lindex $::call_stack end]
    set ::call_stack [lrange $::call_stack 0 end-1]
    set result      [lindex $args 1]
    set name        [namespace tail [lindex $command 0]]
    if {![llength $location] || [lindex $args 0] != 0} return
    if {$name in $::query_commands} {
        if {![llength $result]} {
            error "final_sdc: [join $location :]: '$command' matches nothing"
        }
        if {![dict exists $::object_text $result]} {
            dict set ::object_text $result "\[[join [lmap word $command { sdc_word $word }]]\]"
        }
    } elseif {$name eq "at_mean_arrival"} {
        set clock [lindex $command 1]
        if {![dict exists $result -reference_pin]} {
            error "final_sdc: [join $location :]: at_mean_arrival $clock found no register, so the clock is not propagated"
        }
        set pin [dict get $result -reference_pin]
        dict set ::object_text $pin "\[get_pins %REFERENCE($clock)%\]"
        dict set ::reference_pin $clock [get_full_name $pin]
    }
}

# The mean arrival procedure is defined by a file that the constraints source,
# and is traced once that file has been read.
proc trace_arrival_procedure {args} {
    if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
        trace add execution ::at_mean_arrival {enter leave} record_call
    }
}

# A constraints line that starts with a command of SDC's kind that the
# recorder does not know stops the run, so that nothing is dropped unseen.
proc check_commands {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*((?:set|create|group|unset|remove|reset)_\w+)} $line -> name]
                && $name ni $::constraint_commands} {
            error "final_sdc: $path:$number: $name is not a constraint command that this script writes"
        }
    }
}

# A word that holds objects is written as the query that found them. A list
# of names is written in braces, since every name in it is a plain pattern.
proc sdc_word {word} {
    if {[dict exists $::object_text $word]} {
        return [dict get $::object_text $word]
    }
    if {[regexp {_p_[A-Za-z]+} $word]} {
        error "final_sdc: no query names the objects '$word'"
    }
    if {[regexp {^[-+\w.:/*]+$} $word]} {
        return $word
    }
    if {[string is list $word] && [llength $word] && ![regexp {[\s{}"\\]} [join $word ""]]} {
        return "{[join $word]}"
    }
    return [list $word]
}

# ----------------------------------------------------------------------------
# One session: the constraints of a mode at one corner
# ----------------------------------------------------------------------------
# The constraints run as sign-off runs them, one corner loaded and the tree
# built. Besides the commands, the session keeps the register that the mean
# arrival procedure picked for each clock, and the early and late arrival of
# every register of that clock.
proc unit_name {quantity names} {
    set scale [sta::unit_scale $quantity]
    foreach {value name} $names {
        if {abs($scale / $value - 1) < 1e-6} {
            return $name
        }
    }
    error "final_sdc: no SDC name for the $quantity unit $scale"
}

proc run_session {mode_sdc corner data} {
    # Design at one corner
    suppress_message STA 1212
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach liberty $::env([dict get {SS PNR_LIBERTY FF FAST_PNR_LIBERTY} $corner]) {
        read_liberty $liberty
    }
    read_verilog $::netlist
    link_design $::design
    read_spef $::spef

    # Constraints under the recorder
    set ::constraint_folder [file dirname [file normalize $mode_sdc]]
    foreach path [glob -directory $::constraint_folder *.sdc] {
        check_commands $path
    }
    foreach name [concat $::constraint_commands $::query_commands] {
        if {[info commands ::$name] ne ""} {
            trace add execution ::$name {enter leave} record_call
        }
    }
    trace add execution ::source leave trace_arrival_procedure
    set ::clock_tree_built 1
    uplevel #0 [list source $mode_sdc]
    if {![llength $::recorded]} {
        error "final_sdc: $mode_sdc set no constraint"
    }

    # Arrivals at each clock's registers
    set arrivals [dict create]
    dict for {clock picked} $::reference_pin {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {abs($early) < 1e20 && abs($late) < 1e20} {
                dict set arrivals $clock [get_full_name $pin] [list $early $late]
            }
        }
        if {![dict exists $arrivals $clock $picked]} {
            error "final_sdc: $picked, picked for $clock, is no register clocked by it"
        }
    }

    set units [list [unit_name time {1e-9 ns 1e-12 ps}] [unit_name capacitance {1e-12 pF 1e-15 fF}]]
    set channel [open $data w]
    puts $channel [list units $units recorded $::recorded picks $::reference_pin arrivals $arrivals]
    close $channel
}

if {[info exists ::env(FINAL_SDC_SESSION)]} {
    run_session {*}$::env(FINAL_SDC_SESSION)
    exit 0
}

# ----------------------------------------------------------------------------
# Sessions: each mode at the slow and at the fast corner
# ----------------------------------------------------------------------------
# Each session is a fresh run of this timer on this script.
set view_dir $::env(VIEW_DIR)
set work_dir $::env(SDC_WORK_DIR)
set corners  {SS FF}
set timer    [list [info nameofexecutable] -exit -no_init -no_splash -threads [sta::thread_count]]
file mkdir $view_dir $work_dir

set sessions [dict create]
foreach mode_sdc $::env(MODE_SDCS) {
    set mode [file rootname [file tail $mode_sdc]]
    foreach corner $corners {
        set data $work_dir/${mode}_$corner.data
        file delete $data
        set ::env(FINAL_SDC_SESSION) [list $mode_sdc $corner $data]
        if {[catch { exec {*}$timer $here >& $work_dir/${mode}_$corner.log } message]} {
            error "final_sdc: the $corner session of $mode_sdc stopped, see $work_dir/${mode}_$corner.log"
        }
        set channel [open $data]
        dict set sessions $mode_sdc $corner [read $channel]
        close $channel
    }
}
unset ::env(FINAL_SDC_SESSION)

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# Sign-off loads one corner a session, and the procedure may pick a different
# register at each. One SDC serves both corners, so it names the register
# whose early and late arrivals come nearest, at both corners, to those of
# the register picked there.
proc reference_register {clock runs} {
    set first [lindex [dict values $runs] 0]
    set best {}
    foreach pin [lsort [dict keys [dict get $first arrivals $clock]]] {
        set distance 0.0
        dict for {corner run} $runs {
            set target [dict get $run arrivals $clock [dict get $run picks $clock]]
            if {![dict exists $run arrivals $clock $pin]} {
                set distance Inf
                break
            }
            foreach own [dict get $run arrivals $clock $pin] picked $target {
                set distance [expr {max($distance, abs($own - $picked))}]
            }
        }
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $pin $distance]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Layout of the written file
# ----------------------------------------------------------------------------
# Ruled titles and the comment that leads each paragraph are carried over
# from the constraints files, each before the first command written from it.
proc file_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

proc is_rule {line} {
    return [regexp {^# -{20,}$} $line]
}

# The ruled title above a paragraph, leaving out the file's own banner
proc title_above {lines start} {
    for {set index [expr {$start - 1}]} {$index > 2} {incr index -1} {
        if {[is_rule [lindex $lines $index]] && [is_rule [lindex $lines $index-2]]} {
            return [lrange $lines $index-2 $index]
        }
    }
    return {}
}

# The first line of a command's paragraph, counted from 0, and its comment
proc paragraph_above {lines line} {
    set start [expr {$line - 1}]
    while {$start > 0 && [string trim [lindex $lines $start-1]] ne "" && ![is_rule [lindex $lines $start-1]]} {
        incr start -1
    }
    set comment {}
    foreach text [lrange $lines $start end] {
        if {![string match "#*" $text]} break
        lappend comment $text
    }
    return [list $start $comment]
}

# Consecutive lines with as many words align column by column.
proc aligned {commands} {
    set lines {}
    set group {}
    foreach command [concat $commands {{}}] {
        if {[llength $group] && [llength $command] != [llength [lindex $group 0]]} {
            set widths [lmap word [lrange [lindex $group 0] 0 end-1] { string length $word }]
            foreach member $group {
                set column 0
                foreach word [lrange $member 0 end-1] {
                    lset widths $column [expr {max([lindex $widths $column], [string length $word])}]
                    incr column
                }
            }
            foreach member $group {
                set padded [lmap word [lrange $member 0 end-1] width $widths { format %-*s $width $word }]
                lappend lines [wrapped [concat $padded [list [lindex $member end]]]]
            }
            set group {}
        }
        lappend group $command
    }
    return $lines
}

# A long command breaks between its words, and a long list of names between
# names, where Tcl reads the backslash and newline as one space.
proc wrapped {words} {
    set limit 98
    set rows {}
    set row  {}
    foreach word $words {
        set length [string length [string trimright $word]]
        if {[string trim $row] ne "" && [string length $row] + 1 + $length > $limit} {
            lappend rows "[string trimright $row] \\"
            set row "   "
        }
        if {[string length $row] + 1 + $length <= $limit} {
            set row [joined $row $word]
            continue
        }
        foreach part [split [string trimright $word] " "] {
            if {[string trim $row] ne "" && [string length $row] + 1 + [string length $part] > $limit} {
                lappend rows "[string trimright $row] \\"
                set row "       "
            }
            set row [joined $row $part]
        }
    }
    lappend rows [string trimright $row]
    return [join $rows \n]
}

proc joined {row word} {
    if {$row eq ""} {
        return $word
    }
    return "$row $word"
}

# Paths in the banner stay relative to the project, whatever the machine.
proc relative {path} {
    if {[file pathtype $path] eq "relative"} {
        return [file join $path]
    }
    set root [pwd]
    if {[string first $root/ $path] == 0} {
        return [string range $path [string length $root/] end]
    }
    error "final_sdc: $path lies outside the project"
}

# ----------------------------------------------------------------------------
# Written files
# ----------------------------------------------------------------------------
set rule "# [string repeat - 76]"

dict for {mode_sdc runs} $sessions {
    set output  $view_dir/[file tail $mode_sdc]
    set mode    [regsub {^.*_} [file rootname [file tail $mode_sdc]] ""]
    set first   [lindex [dict values $runs] 0]
    lassign [dict get $first units] time_unit load_unit

    # The commands are the same at both corners, but for the picked registers.
    dict for {corner run} $runs {
        if {[dict get $run recorded] ne [dict get $first recorded]} {
            error "final_sdc: $mode_sdc sets other constraints at $corner than at [lindex $corners 0]"
        }
    }

    # Reference pins of the mode
    set references [dict create]
    set pin_rows   {}
    foreach clock [dict keys [dict get $first picks]] {
        lassign [reference_register $clock $runs] pin distance
        dict set references "%REFERENCE($clock)%" [sdc_word $pin]
        lappend pin_rows [list $clock $pin [format "%.2f %s" $distance $time_unit]]
        set picked [lmap corner $corners { format "%s at %s" [dict get $runs $corner picks $clock] $corner }]
        puts [format "views: %s counts %s ports from %s, within %.2f %s of %s" \
            [file tail $output] $clock $pin $distance $time_unit [join $picked " and "]]
    }

    # Banner
    set text {}
    lappend text $rule "# [file tail $output]  Standalone $mode mode constraints in $time_unit and $load_unit" $rule
    lappend text "# Generated by make views from the final netlist [relative $netlist],"
    lappend text "# its parasitics [relative $spef] and"
    lappend text "# [relative $mode_sdc]. Edit that file, not this one."
    if {[llength $pin_rows]} {
        lappend text "#"
        lappend text "# Port budgets count from the clock pin of one register for each clock. At"
        lappend text "# the slow and at the fast corner, its early and late clock arrival lie within"
        lappend text "# the figure below of those of the register nearest the mean arrival there."
        set width [tcl::mathfunc::max {*}[lmap row $pin_rows { string length [lindex $row 1] }]]
        foreach row $pin_rows {
            lappend text [format "#   %-6s %-*s  %s" [lindex $row 0] $width [lindex $row 1] [lindex $row 2]]
        }
    }
    lappend text "" "set_units -time $time_unit -capacitance $load_unit"

    # Commands by paragraph of their files
    set title     {}
    set paragraph {}
    set commands  {}
    set sources   [dict create]
    foreach entry [concat [dict get $first recorded] {{{} {} {}}}] {
        lassign $entry path line words
        if {$path ne ""} {
            if {![dict exists $sources $path]} {
                dict set sources $path [file_lines $path]
            }
            set lines [dict get $sources $path]
            lassign [paragraph_above $lines $line] start comment
            set key [list $path $start]
        } else {
            set key end
        }
        if {$key ne $paragraph} {
            lappend text {*}[aligned $commands]
            set commands {}
            if {$key eq "end"} break
            set above [title_above $lines $start]
            if {[llength $above] && [list $path $above] ne $title} {
                lappend text "" {*}$above
                set title [list $path $above]
            }
            lappend text "" {*}$comment
            set paragraph $key
        }
        lappend commands [lmap word $words { string map $references $word }]
    }

    set channel [open $output w]
    puts $channel [join $text \n]
    close $channel
    puts "views: wrote $output, [llength [dict get $first recorded]] commands from [relative $mode_sdc]"
}
