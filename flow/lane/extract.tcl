# Extracted parasitics of one routed database (LANE_STAGE), in a session of its own
# A session that routes again must not extract itself, since extraction changes the routed wires.

set lane_input $::env(LANE_STAGE)
set lane_corners {ss}
source flow/lane/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $lane_build/$lane_input.spef
