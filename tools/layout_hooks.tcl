# ----------------------------------------------------------------------------
# layout_hooks.tcl  laypnr commands that the layout stages call by name
# ----------------------------------------------------------------------------
# The stages in flow/ keep to OpenROAD's commands. What they need beyond
# those is asked for through the procs below, which another tool can supply
# with its own commands.

# Nets kept within a range of routing layers, pin access aside
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
