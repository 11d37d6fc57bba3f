# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage's DEF
# ----------------------------------------------------------------------------
# Run by openroad, which cannot read the place-and-route tool's databases.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps on M8 and M9, and the obstructions on the reserved M6
# and M7 tracks, would hide everything below them.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -width $width \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} \
    -display_option {Blockages/Routing false} \
    $::env(PICTURE_PNG)
