# ----------------------------------------------------------------------------
# read_design.tcl  Views, stage input and constraints for a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Layout views and stage input
# ----------------------------------------------------------------------------
# A database carries its own technology and cell views, so LEF is read only
# when the stage starts from the netlist.
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef -tech $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef -library $lef
    }
}

# ----------------------------------------------------------------------------
# Timing views, slow corner, and the fast corner from the clock tree on
# ----------------------------------------------------------------------------
# Stages that repair hold set both_corners, so that setup and hold are
# repaired against the slow and the fast corner together.
if {[info exists both_corners]} {
    define_corners slow fast
    foreach liberty $::env(PNR_LIBERTY) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(FAST_PNR_LIBERTY) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(PNR_LIBERTY) {
        read_liberty $liberty
    }
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_TOP)
}

# Stages that edit the netlist read no constraints, since exceptions that
# name an instance would be dropped with it.
if {![info exists untimed_stage]} {
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------
proc write_stage {} {
    write_db  $::env(STAGE_OUTPUT).odb
    write_def $::env(STAGE_OUTPUT).def
    puts "stage: wrote $::env(STAGE_OUTPUT).odb and .def"
}

# ----------------------------------------------------------------------------
# Shared lookups
# ----------------------------------------------------------------------------
# The SDFH flop of the same drive and threshold as a plain DFFHQN flop.
proc scan_twin {master_name} {
    regsub "^${::plain_flop_prefix}" $master_name $::scan_twin_prefix twin_name
    return [[ord::get_db] findMaster $twin_name]
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc signal_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    return $count
}
