source [file join [file dirname [info script]] libraries.tcl]

# Extraction rewrites the database's wires (run 10: 5.2 million wire codes down to 0.9
# million in the ECO's database, and the sign-off then found thousands of routing
# violations), so it runs in a session of its own that writes only the SPEF.
read_db $flow_dir/$::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_SPEF)
