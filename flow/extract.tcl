# Parasitic extraction of a saved database

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the database and extract it
# The kit's extraction rules hold one process corner, as in sign-off.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
