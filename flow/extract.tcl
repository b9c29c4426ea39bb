# Parasitics of a routed checkpoint in a session of their own, for a stage
# that goes on editing the wires: the extractor reorders each net's wire and
# drops the router's minimum-area patches in the session that runs it.
#
# env: DESIGN, EXTRACT_STAGE (checkpoint name), EXTRACT_SPEF (output)
source flow/load.tcl

read_db $output_dir/$::env(EXTRACT_STAGE).odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
