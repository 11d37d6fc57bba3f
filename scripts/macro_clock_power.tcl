# ----------------------------------------------------------------------------
# macro_clock_power.tcl  Power at each macro clock pin
# ----------------------------------------------------------------------------

set folder       $::env(MACRO_POWER_FOLDER)
set report_path  $::env(MACRO_POWER_REPORT)
set macro_count  $::env(MACRO_POWER_COUNT)
set clock_port   clk
set macro_cells  {fakeram* fakeregfile*}
set match_ratio  1e-6

# The enable that gates each clock pin in release 1.3
array set enable_of {clk ce_in rclk ren_in wclk wen_in}

# A report that can't be made stops the target, whatever stopped it.
proc cannot_report {reason} {
    puts "macro_clock_power: FAIL $::folder: $reason"
    exit 2
}

proc read_text {path} {
    if {[catch {open $path} handle]} {
        cannot_report "cannot read $path"
    }
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# What sign-off's power run loaded
# ----------------------------------------------------------------------------
# The views, database, parasitics and activity are named in the folder's
# power script, and the units and port conditions it sets are taken as it
# sets them. Whether this session computes what sign-off did is checked
# below against sign-off's own table, instance by instance.
namespace eval ::so {}
set units_line ""
set sources    {}
foreach line [split [read_text [file join $folder power power.tcl]] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} {
        namespace eval ::so $line
    } elseif {[regexp {^set_cmd_units } $line]} {
        set units_line $line
    } elseif {[regexp {^source (\S+)$} $line -> name]} {
        lappend sources $name
    }
}
foreach name {libs odb spef annotate here} {
    if {![info exists ::so::$name]} {
        cannot_report "the power script sets no ::so::$name"
    }
}
if {$units_line eq "" || $sources ne [list ports.sdc {$::so::annotate}]} {
    cannot_report "the power script does not set units and read ports.sdc and the activity as expected"
}
foreach input [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate [file join $::so::here ports.sdc]]] {
    if {![file exists $input]} {
        cannot_report "no file $input"
    }
}

foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb

set divider /
foreach line [lrange [split [read_text $::so::spef] \n] 0 40] {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
sta::set_path_divider $divider
read_spef $::so::spef
sta::set_path_divider /

eval $units_line
source [file join $::so::here ports.sdc]
source $::so::annotate

# ----------------------------------------------------------------------------
# Macros, their clock pins and enables
# ----------------------------------------------------------------------------
# The pin's activity property is rounded to a few digits, so the figures are
# taken from the activity script, once the property shows them annotated.
proc activity_of {pin} {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set shown [get_property $pin activity]
    if {[lindex $shown 2] ne "user" || ![info exists ::so::activity($name)]} {
        cannot_report "$name has no annotated activity"
    }
    set annotated $::so::activity($name)
    foreach value $annotated figure [lrange $shown 0 1] {
        if {abs($figure - $value) > 0.01 * abs($value) + 0.001} {
            cannot_report "$name shows activity $shown, annotated as $annotated"
        }
    }
    return $annotated
}

set macros {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    foreach pattern $macro_cells {
        if {[string match $pattern $cell]} {
            lappend macros $inst
            break
        }
    }
}
if {[llength $macros] != $macro_count} {
    cannot_report "[llength $macros] macro instances, not $macro_count"
}
set macros [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros]

# The free-running clock's rate is its port's, as the activity script sets it.
if {![info exists ::so::activity($clock_port)]} {
    cannot_report "the activity sets nothing for $clock_port"
}
set clock_density [lindex $::so::activity($clock_port) 0]
if {![string is double -strict $clock_density] || $clock_density <= 0} {
    cannot_report "no toggle rate for $clock_port in the activity"
}

set scene [sta::cmd_scene]
set pins  {}
foreach inst $macros {
    set name [string map {\\ {}} [get_full_name $inst]]
    set clocks {}
    array unset pin_of
    foreach pin [get_pins -of_objects $inst] {
        set port [$pin liberty_port]
        if {$port eq "NULL"} continue
        set pin_of([get_property $port name]) $pin
        if {[get_property $port is_clock]} {
            lappend clocks [get_property $port name]
        }
    }
    if {![llength $clocks]} {
        cannot_report "$name has no clock pin in its view"
    }
    set group 0
    foreach pin_name [lsort $clocks] {
        set pin $pin_of($pin_name)
        if {![info exists enable_of($pin_name)]} {
            cannot_report "no enable known for clock pin $pin_name of $name"
        }
        if {![info exists pin_of($enable_of($pin_name))]} {
            cannot_report "$name has no pin $enable_of($pin_name)"
        }
        set enable $pin_of($enable_of($pin_name))
        lappend pins [dict create inst $inst name $name cell [get_property $inst ref_name] pin $pin \
            pin_name $pin_name enable $enable_of($pin_name) activity [activity_of $pin] \
            enable_activity [activity_of $enable] group $group]
        incr group
    }
    set base($inst) [sta::instance_power $inst $scene]
}

# ----------------------------------------------------------------------------
# Against sign-off's table
# ----------------------------------------------------------------------------
foreach inst $macros {
    set inst_of([string map {\\ {}} [get_full_name $inst]]) $inst
}
set table [open [file join $folder power instances.tsv]]
set found 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    if {![info exists inst_of($name)]} continue
    set here [lindex $base($inst_of($name)) 0]
    set there [lindex $fields 2]
    if {![string is double -strict $there] || abs($here - $there) > $match_ratio * abs($there)} {
        cannot_report "$name draws [format %.6e $here] W internal here, [lindex $fields 2] W in sign-off's table"
    }
    incr found
}
close $table
if {$found != $macro_count} {
    cannot_report "$found of $macro_count macros found in sign-off's table"
}

# ----------------------------------------------------------------------------
# Power at each clock pin
# ----------------------------------------------------------------------------
# A pin's power is its instance's internal power less the same with that pin
# at zero activity. The first clock pin of every macro is zeroed in one pass
# and the second in another: a macro's pins add independently, and no
# macro's power depends on another's clock pin, so each pass gives every
# pin's share at the cost of one update of the whole design's activity.
set groups [lsort -unique [lmap entry $pins {dict get $entry group}]]
foreach group $groups {
    foreach entry $pins {
        if {[dict get $entry group] == $group} {
            sta::set_power_pin_activity [dict get $entry pin] 0 0
        }
    }
    foreach entry $pins {
        if {[dict get $entry group] == $group} {
            set inst [dict get $entry inst]
            set drop($inst,[dict get $entry pin_name]) \
                [expr {[lindex $base($inst) 0] - [lindex [sta::instance_power $inst $scene] 0]}]
        }
    }
    foreach entry $pins {
        if {[dict get $entry group] == $group} {
            sta::set_power_pin_activity [dict get $entry pin] {*}[dict get $entry activity]
        }
    }
}
foreach inst $macros {
    set again [sta::instance_power $inst $scene]
    if {abs([lindex $again 0] - [lindex $base($inst) 0]) > $match_ratio * [lindex $base($inst) 0]} {
        cannot_report "[get_full_name $inst] draws [lindex $again 0] W after its activity was restored"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path w]
puts $report "# macro_clock_power.tcl on [file normalize $folder], $clock_port at [format %.6g $clock_density] toggles per s"
puts $report [join {instance cell clock_pin clock_pin_mw energy_pj toggle_share enable_pin enable_duty internal_mw} \t]
set total_pin 0.0
set total_internal 0.0
foreach entry $pins {
    set inst [dict get $entry inst]
    set density [lindex [dict get $entry activity] 0]
    set power $drop($inst,[dict get $entry pin_name])
    set energy [expr {$density > 0 ? $power / $density * 1e12 : 0.0}]
    set internal [lindex $base($inst) 0]
    puts $report [join [list [dict get $entry name] [dict get $entry cell] [dict get $entry pin_name] \
        [format %.4f [expr {$power * 1e3}]] [format %.4f $energy] [format %.4f [expr {$density / $clock_density}]] \
        [dict get $entry enable] [format %.4f [lindex [dict get $entry enable_activity] 1]] \
        [format %.4f [expr {$internal * 1e3}]]] \t]
    set total_pin [expr {$total_pin + $power}]
    puts [format "macro_clock_power: %-58s %-5s %7.3f mW, %.3f pJ, %5.1f%% of %s, %s duty %5.1f%%" \
        [dict get $entry name] [dict get $entry pin_name] [expr {$power * 1e3}] $energy \
        [expr {100.0 * $density / $clock_density}] $clock_port [dict get $entry enable] \
        [expr {100.0 * [lindex [dict get $entry enable_activity] 1]}]]
}
foreach inst $macros {
    set total_internal [expr {$total_internal + [lindex $base($inst) 0]}]
}
puts $report [join [list total - [llength $pins] [format %.4f [expr {$total_pin * 1e3}]] - - - - \
    [format %.4f [expr {$total_internal * 1e3}]]] \t]
close $report
puts [format "macro_clock_power: %d clock pins of %d macros draw %.3f mW of the macros' %.3f mW internal power" \
    [llength $pins] [llength $macros] [expr {$total_pin * 1e3}] [expr {$total_internal * 1e3}]]
