# Extraction of a routed tile database into SPEF, in a session of its own:
# extraction drops the router's patches from the database in memory, so the
# session that extracts never writes the database.
# EXTRACT_ODB names the database and EXTRACT_SPEF the file to write.
source [file join [file dirname [info script]] tile_setup.tcl]

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
