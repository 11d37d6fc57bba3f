# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of the final layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# Neither the kit's technology LEF nor its extraction rules give a via any
# resistance, so the ohms of one cut are set on each cut layer. They are the
# values that sign-off's extraction sets, so that one layout has one SPEF.
set cut_ohms {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6 8.2
    V7 8.2
    V8 6.3
    V9 6.3
}
foreach {layer_name ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
