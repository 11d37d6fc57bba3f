# ----------------------------------------------------------------------------
# synth.tcl  Flat gatesyn synthesis of the verdict engine
# ----------------------------------------------------------------------------
# Run from the repository root as: gatesyn tools/synth.tcl
# Inputs and outputs come from the environment that tools/flow.mk exports.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $env(FLOW_THREADS)

# Standard cells first, since the first library sets the units (ps, fF).
# The macros follow last.
foreach library $env(SYNTH_LIBERTY) {
    read_liberty $library
}
foreach library $env(MACRO_LIBERTY) {
    read_liberty $library
}

# Flops without a scan twin are barred, so that every register can become an
# SDFH flop after the floorplan. Scan flops themselves come in only then.
set_dont_use $env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)

# Registers keep their names and are neither joined nor dropped when constant
# or equal, so that sign-off's register check can follow the netlist.
set_register_policy keep
set_keep_registers

# Without this a register may hold its complement, which the equivalence
# check and the scan simulation cannot follow.
set_design_rules -same_polarity

link_design $env(DESIGN_TOP)

# Instantiated clock gates stay as written, also those held always open.
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] instantiated clock gates kept"

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $env(SYNTH_STAGES)
synthesize -stages $env(SYNTH_STAGES)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results

# Counts by kind and the SLVT share, which the specification caps at 32%.
set all_cells [get_cells *]
set counts [dict create]
foreach {kind pattern} {flops DFF* buffers BUF* inverters INV* clock_gates ICG* slvt *_SL} {
    dict set counts $kind [llength [get_cells * -filter "ref_name =~ $pattern"]]
}
puts [format "synth: %d cells, %d flops, %d buffers, %d inverters, %d clock gates, SLVT %.1f%%" \
    [llength $all_cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts inverters] \
    [dict get $counts clock_gates] [expr {100.0 * [dict get $counts slvt] / [llength $all_cells]}]]
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 10 > $env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $env(SYNTH_NETLIST)
