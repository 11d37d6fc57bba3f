# ----------------------------------------------------------------------------
# clock_gate_cells.tcl  Clock gate cells into a macro clock pin at SS
# ----------------------------------------------------------------------------
# Each cell alone drives the macro pin's load from a clock with the tree's
# slew. Rising edge, slow corner, no derate. The enable is an input, since
# a gate whose enable is held at 1 passes no rising edge in the timer.

set load_ff  28
set slew_ps  35
set work_dir $::env(CELLS_WORK)
file mkdir $work_dir

foreach liberty $::env(CELLS_LIBERTY) {
    read_liberty $liberty
}

puts [format "%-22s %9s %9s" cell "delay ps" "slew ps"]
foreach cell $::env(CELLS) {
    if {[string match ICG* $cell]} {
        set body "$cell u_cell (.CLK(clock), .ENA(enable), .SE(1'b0), .GCLK(pin));"
        set output GCLK
    } else {
        set body "$cell u_cell (.A(clock), .Y(pin));"
        set output Y
    }
    set netlist [file join $work_dir $cell.v]
    set file [open $netlist w]
    puts $file "module cell_$cell (input clock, input enable, output pin);\n  $body\nendmodule"
    close $file
    read_verilog $netlist
    link_design cell_$cell

    create_clock -name clock -period 1000 [get_ports clock]
    set_propagated_clock [all_clocks]
    set_input_transition $slew_ps [get_ports clock]
    set_load $load_ff [get_ports pin]
    set_output_delay 0 -clock clock [get_ports pin]

    with_output_to_variable text {
        report_checks -rise_to [get_ports pin] -path_delay max -fields {slew} -digits 1 -format full_clock_expanded
    }
    set found 0
    foreach line [split $text \n] {
        if {[regexp "^\\s*(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+\[0-9.\]+ \\^ u_cell/$output " $line all slew delay]} {
            puts [format "%-22s %9.1f %9.1f" $cell $delay $slew]
            set found 1
        }
    }
    if {!$found} {
        puts "clock_gate_cells: FAIL no rising edge through $cell"
        exit 2
    }
}
