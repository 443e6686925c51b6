# Extracted parasitics of a routed top database (TOP_EXTRACT_DB into TOP_EXTRACT_SPEF), in a session of its own
# Extraction changes the routed wires of its session, so a session that routes again reads the SPEF instead.

set top_corners {ss}
source flow/top/corners.tcl
read_db $::env(TOP_EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_EXTRACT_SPEF)
