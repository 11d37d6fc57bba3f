# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlists of a stage for simulation and equivalence
# ----------------------------------------------------------------------------

set untimed_stage 1
source [file join [file dirname [info script]] read_design.tcl]

# Taps carry no logic and have no timing view.
set taps [list $tap_master]
write_verilog -remove_cells $taps $::env(STAGE_OUTPUT).v

# The equivalence check compares the function with scan off. The stitched
# scan outputs have no counterpart in the RTL, which ties them low, so this
# copy leaves them out, and the reference leaves them out alike.
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $taps $::env(STAGE_OUTPUT)_no_scan_out.v
puts "write_netlist: wrote $::env(STAGE_OUTPUT).v and the copy without scan outputs"
