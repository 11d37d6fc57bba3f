# ----------------------------------------------------------------------------
# ci_checks.tcl  Constraints, macros and supplies of a placed stage
# ----------------------------------------------------------------------------

set untimed_stage 1
source [file join [file dirname [info script]] read_design.tcl]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any warning while the constraints are read, such as a name that matches
# nothing or an exception left empty, fails the check.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        lappend failures "constraints: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {![check_setup -verbose]} {
    lappend failures "constraints: check_setup finds unconstrained endpoints, unclocked registers or ports without delays"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is in [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 12} {
    lappend failures "[llength $macros] macros found, 12 expected"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
# Cells are not yet on their rows after global placement, so the grid is
# checked by its own shapes and the cells by their supply pins' nets above.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "supply net $net_name: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "ci_checks: FAIL $failure"
}
if {[llength $failures]} {
    error "ci_checks: [llength $failures] failures with [file tail $::env(FLOW_SDC)]"
}
puts "ci_checks: pass with [file tail $::env(FLOW_SDC)] on [file tail $::env(STAGE_INPUT)]"
