# ----------------------------------------------------------------------------
# padding.tcl  One free site beside cells with five or more signal pins
# ----------------------------------------------------------------------------

set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[signal_pin_count $master] >= $padding_min_signal_pins} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "padding: [llength $padded_masters] masters with $padding_min_signal_pins or more signal pins get $padding_sites site on each side"
