source flow/lib/flow.tcl

# Extraction of a routed database with the kit's rules, in a session of its own: extraction drops
# the router's patches from the database that it runs on. DB and SPEF name the files.
read_libraries
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
