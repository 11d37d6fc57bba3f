# ----------------------------------------------------------------------------
# correlate_model.tcl  Port timing of the flat block or its model
# ----------------------------------------------------------------------------

set side         $::env(CORRELATION_SIDE)
set mode         $::env(VIEW_MODE)
set corner       $::env(VIEW_CORNER)
set design       $::env(DESIGN_TOP)
set netlist      $::env(CORRELATION_NETLIST)
set figures_path $::env(CORRELATION_FIGURES)

# A run that can't time its side writes no figures, and the summary fails.
proc cannot_run {reason} {
    puts "correlate_model: FAIL cannot run: $reason"
    exit 2
}

file delete -force $figures_path
if {$side ni {flat model}} {
    cannot_run "side $side is neither flat nor model"
}
if {![file exists $netlist]} {
    cannot_run "no netlist $netlist"
}

# ----------------------------------------------------------------------------
# Boundary conditions
# ----------------------------------------------------------------------------
# The values the models are written with. Inputs are driven ideally, so the
# model's checks are read at their first slew index, and outputs carry the
# constraints' port load. The derates are those of the constraints, which the
# model's checks hold already and its delay arcs leave to the top.
#           clk    pclk   test_mode  scan_en
set modes {
    func    {1000  10000  0          0}
    shift   {10000 10000  1          {}}
}
set output_load      5
set late_derate      1.05
set early_derate     0.95
set macro_late       1.10
set macro_early      0.90
set macro_cells      {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}
if {[info exists ::env(CORRELATION_MACROS)]} {
    set macro_cells [lmap macro $::env(CORRELATION_MACROS) {string cat */ $macro}]
}
set clock_driver     BUFx4_ASAP7_75t_R

if {![dict exists $modes $mode]} {
    cannot_run "no boundary conditions for mode $mode"
}
lassign [dict get $modes $mode] clk_period pclk_period test_mode_value scan_en_value

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
foreach liberty $::env(PNR_LIBERTY) {
    read_liberty $liberty
}

if {$side eq "flat"} {
    read_verilog $netlist
    link_design $design
} else {
    set model_path $::env(CORRELATION_MODEL)
    if {![file exists $model_path]} {
        cannot_run "no model $model_path"
    }
    set library_count [llength [get_libs *]]
    read_liberty $model_path
    set model_library [lindex [get_libs *] $library_count]
    if {$model_library eq "" || [get_name $model_library] ne "${design}_${mode}_$corner"} {
        cannot_run "$model_path holds no library named ${design}_${mode}_$corner"
    }

    # One instance of the model, with the flat netlist's ports
    set declarations {}
    set port_names {}
    set netlist_file [open $netlist]
    while {[gets $netlist_file line] >= 0} {
        if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend port_names $name
        }
    }
    close $netlist_file
    if {![llength $port_names]} {
        cannot_run "no port declarations in $netlist"
    }
    set wrapper_path [file rootname $figures_path]_wrapper.v
    set wrapper [open $wrapper_path w]
    puts $wrapper "module ${design}_wrapper ([join $port_names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  $design block ([join [lmap name $port_names {string cat . $name ( $name )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_path
    link_design ${design}_wrapper

    set port_count [llength [get_ports *]]
    set pin_count  [llength [get_pins block/*]]
    if {$port_count != $pin_count} {
        cannot_run "the model has $pin_count pins against the netlist's $port_count ports"
    }
}

# ----------------------------------------------------------------------------
# Clocks, mode and port delays
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_propagated_clock [all_clocks]

set_case_analysis $test_mode_value [get_ports test_mode]
if {$scan_en_value ne ""} {
    set_case_analysis $scan_en_value [get_ports scan_en]
}

set_load $output_load [all_outputs]

set_timing_derate -early $early_derate -cell_delay
set_timing_derate -late  $late_derate  -cell_delay
set_timing_derate -early $early_derate -net_delay
set_timing_derate -late  $late_derate  -net_delay
set macros [get_lib_cells -quiet $macro_cells]
if {[llength $macros]} {
    set_timing_derate -early $macro_early -cell_delay $macros
    set_timing_derate -late  $macro_late  -cell_delay $macros
}

# Ports take the clock that the constraints give them. Chain 31 shifts on
# pclk, and scan_en reaches both domains.
set pclk_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[31] scan_en}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[31]}]
set pclk_names   [lmap port [concat $pclk_inputs $pclk_outputs] {get_full_name $port}]
set clk_inputs   {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk pclk test_mode}} continue
    if {$name eq "scan_en" || $name ni $pclk_names} {
        lappend clk_inputs $port
    }
}
set clk_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $pclk_names} {
        lappend clk_outputs $port
    }
}
set_input_delay  0 -clock clk  $clk_inputs
set_input_delay  0 -clock pclk -add_delay $pclk_inputs
set_output_delay 0 -clock clk  $clk_outputs
set_output_delay 0 -clock pclk $pclk_outputs

# The constraints check no hold from the asynchronous resets, and the models
# carry no hold arc for them.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Parasitics of the flat block
# ----------------------------------------------------------------------------
# Only drivers that load nothing may lack parasitics, such as the reserved
# bits of the completion words.
if {$side eq "flat"} {
    set spef $::env(CORRELATION_SPEF)
    if {![file exists $spef]} {
        cannot_run "no parasitics $spef"
    }
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set loaded_unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            cannot_run "the annotation report names $name, which is neither pin nor port"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded_unannotated
        }
    }
    if {$loaded_unannotated} {
        cannot_run "$loaded_unannotated loaded nets have no parasitics in $spef"
    }
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# One line a port and figure, in ps: the setup requirement before the capture
# edge and the hold requirement after it at inputs, the latest and earliest
# clock-to-output delay at outputs. A port with no path reads none.
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set lines {}
foreach port [concat $clk_inputs $pclk_inputs] {
    set name [get_full_name $port]
    if {[dict exists $lines "$name setup"]} continue
    set period [expr {$name in $pclk_names && $name ne "scan_en" ? $pclk_period : $clk_period}]
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    dict set lines "$name setup" [expr {[timed $setup] ? [format %.2f [expr {$period - $setup * $time_scale}]] : "none"}]
    dict set lines "$name hold"  [expr {[timed $hold]  ? [format %.2f [expr {-$hold * $time_scale}]] : "none"}]
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set late  [lmap value [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]] {
        expr {[timed $value] ? $value * $time_scale : [continue]}
    }]
    set early [lmap value [list [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]] {
        expr {[timed $value] ? $value * $time_scale : [continue]}
    }]
    dict set lines "$name output_max" [expr {[llength $late]  ? [format %.2f [tcl::mathfunc::max {*}$late]]  : "none"}]
    dict set lines "$name output_min" [expr {[llength $early] ? [format %.2f [tcl::mathfunc::min {*}$early]] : "none"}]
}

# ----------------------------------------------------------------------------
# Clock insertion of clk
# ----------------------------------------------------------------------------
# The flat block gives the latest late and earliest early arrival at the
# register and macro clock pins, and the mean midway between early and late,
# as the clock check reads them. The model's clock tree arcs hold delays
# without derates, and the timer adds them to the latency at the model's pin
# as they are, so the derates are put on here.
proc model_clock_latency {} {
    with_output_to_variable text { report_clock_latency -clock clk -include_internal_latency -digits 4 }
    set rise [string first "rise -> rise" $text]
    if {$rise < 0 || ![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} [string range $text $rise end] -> early late]} {
        cannot_run "no rise latency of clk in the clock latency report"
    }
    return [list $early $late]
}

# Returns the latest late and earliest early arrival, the mean midway, and
# the model's own late clock tree delay.
proc clock_insertion {side late_derate early_derate} {
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    if {$side eq "model"} {
        lassign [model_clock_latency] early_total late_total
        set pin [get_pins block/clk]
        set pin_late    [expr {[get_property $pin arrival_max_rise] * $scale}]
        set pin_early   [expr {[get_property $pin arrival_min_rise] * $scale}]
        set inside_late [expr {$late_total - $pin_late}]
        set latest      [expr {$pin_late  + $inside_late * $late_derate}]
        set earliest    [expr {$pin_early + ($early_total - $pin_early) * $early_derate}]
        return [list $latest $earliest none $inside_late]
    }

    set sinks {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    set register_count [llength $sinks]
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend sinks $pin
            }
        }
    }
    if {!$register_count} {
        cannot_run "no register is clocked by clk"
    }
    set latest   -1e30
    set earliest 1e30
    set middle   0.0
    foreach pin $sinks {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![timed $late] || ![timed $early]} {
            cannot_run "clock pin [get_full_name $pin] has no arrival"
        }
        set latest   [expr {max($latest, $late * $scale)}]
        set earliest [expr {min($earliest, $early * $scale)}]
        set middle   [expr {$middle + ($late + $early) * $scale / 2}]
    }
    puts [format "correlate_model: clk reaches %d register and %d macro clock pins" \
        $register_count [expr {[llength $sinks] - $register_count}]]
    return [list $latest $earliest [expr {$middle / [llength $sinks]}] none]
}

proc figure_text {value} {
    return [expr {$value eq "none" ? "none" : [format %.2f $value]}]
}

lassign [clock_insertion $side $late_derate $early_derate] late early middle inside
dict set lines "clk insertion_late"  [figure_text $late]
dict set lines "clk insertion_early" [figure_text $early]
dict set lines "clk insertion_mean"  [figure_text $middle]
dict set lines "clk model_arc_late"  [figure_text $inside]

# The clock check drives clk through the constraints' port driver.
set_driving_cell -lib_cell $clock_driver -pin Y [get_ports clk]
lassign [clock_insertion $side $late_derate $early_derate] late early middle inside
dict set lines "clk driven_insertion_late"  [figure_text $late]
dict set lines "clk driven_insertion_early" [figure_text $early]
dict set lines "clk driven_insertion_mean"  [figure_text $middle]
dict set lines "clk driven_model_arc_late"  [figure_text $inside]

# ----------------------------------------------------------------------------
# Figures file
# ----------------------------------------------------------------------------
set figures [open $figures_path.part w]
puts $figures "# $side $mode $corner"
dict for {key value} $lines {
    puts $figures "$key $value"
}
close $figures
file rename -force $figures_path.part $figures_path
puts "correlate_model: wrote [dict size $lines] figures of the $side side, $mode $corner, to $figures_path"
