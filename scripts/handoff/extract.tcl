source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_ODB)

# the platform's rules, as the final stage of each level extracts them, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $::env(HANDOFF_LEVEL_DIR)/$level.$corner.spef
    puts "spef: $level.$corner.spef extracted from [file tail $::env(HANDOFF_ODB)]"
}
