# ----------------------------------------------------------------------------
# route_change.tcl  Routing of the changed nets with every other net held
# ----------------------------------------------------------------------------
# The stage input is the patched DEF with every net but the changed ones
# written as special wiring (scripts/held_routing.py special). The router
# sees those wires as fixed shapes, so it can neither move nor rip them up,
# and routes the changed nets alone. The DEF is read, not the database, since
# the held nets exist only in this session.

source [file join [file dirname [info script]] .. settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(FLOW_THREADS)

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef -library $lef
}
read_def $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

set changed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr changed
    }
}
puts "route_change: $changed changed nets to route"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose

detailed_route \
    -output_drc      $reports/route_change_drc.rpt \
    -droute_end_iter $droute_end_iteration \
    -verbose         1

set report     [open $reports/route_change_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set antenna_nets [check_antennas -report_file $reports/route_change_antennas.txt]
puts "route_change: $violations routing violations, $antenna_nets antenna violations"
if {$violations || $antenna_nets} {
    error "route_change: the changed nets' routes break the rules"
}

write_def $::env(STAGE_OUTPUT).def
puts "route_change: wrote $::env(STAGE_OUTPUT).def"
