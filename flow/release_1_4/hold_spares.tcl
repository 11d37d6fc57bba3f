# ----------------------------------------------------------------------------
# hold_spares.tcl  Spare flops held once the chains are stitched
# ----------------------------------------------------------------------------
# The spare gates and tie cells are held from the moment they are set. The
# spare flops must stay free until the stitch has given each its scan input,
# since a held instance's pins cannot be reconnected. Here each is checked to
# be in a chain, and is then held from resizing, removal and repair like the
# rest of its group. The tree stage frees them again only to move their clock
# pins to the tree's leaves.

set untimed_stage 1
source [file join [file dirname [info script]] .. read_design.tcl]

set held 0
foreach inst [$block getInsts] {
    if {![string match "${spare_prefix}*" [$inst getName]]} continue
    # FIRM is what DEF writes as FIXED.
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "hold_spares: [$inst getName] is not FIXED"
    }
    if {![string match "${scan_twin_prefix}*" [[$inst getMaster] getName]]} continue
    set scan_net   [[$inst findITerm $spare_flop_scan_pin] getNet]
    set output_net [[$inst findITerm $spare_flop_output_pin] getNet]
    if {$scan_net eq "NULL" || $scan_net eq $output_net} {
        error "hold_spares: the spare flop [$inst getName] was not stitched into a chain"
    }
    $inst setDoNotTouch 1
    incr held
}
if {!$held} {
    error "hold_spares: no spare flop found"
}
puts "hold_spares: $held spare flops stitched and held"
write_stage
