source [file join [file dirname [info script]] libraries.tcl]

# Extraction runs in a session of its own that writes only the SPEF, because it rewrites the
# database's wires (see run 10's record).
read_db $flow_dir/$::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_SPEF)
