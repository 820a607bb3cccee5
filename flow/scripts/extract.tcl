# Parasitics of a routed stage
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF.
set build build/$::env(LEVEL)
set stage $::env(STAGE)
read_db $build/$stage.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/$stage.spef
