#==============================================================================
# extract.tcl : parasitics of a routed database, one SPEF per corner
#==============================================================================

# Run as a session of its own by kit_extract, since extraction changes the
# router's wires in the database that it reads.
source flow/common/kit.tcl
set_thread_count 4
read_db $::env(EXTRACT_DB)
file mkdir $::env(EXTRACT_DIR)
foreach scene $::env(EXTRACT_SCENES) {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::kit_rcx_rules $scene]
    write_spef $::env(EXTRACT_DIR)/$scene.spef
}
puts "extract: wrote $::env(EXTRACT_SCENES) to $::env(EXTRACT_DIR)"
