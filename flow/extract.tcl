# Extraction of the routed level for the change stage

# The extractor rewrites the encoding of every wire in the database, and a
# detailed route in the same session then reads about 850,000 violations on
# wires that it never touched. The change stage therefore reads parasitics
# that this session writes, and this session writes no database.
set build $::env(BUILD_DIR)
read_db $build/route.odb
set corners {slow}
source flow/libraries.tcl
set_thread_count 8

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/route.spef
