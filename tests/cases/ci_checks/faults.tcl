# ----------------------------------------------------------------------------
# faults.tcl  Known layout faults put into a copy of a stage database
# ----------------------------------------------------------------------------

set untimed_stage 1
source flow/read_design.tcl

# A record bank flipped to MX and moved onto its neighbour
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [expr {$x + 4000}] $y
    break
}

# One flop taken off its supply
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm VDD] disconnect
    break
}

write_db $::env(STAGE_OUTPUT).odb
