# Extraction of a routed level with the resistance of each cut

# The flow's own extraction (flow/extract.tcl) gives the cuts no resistance.
# On the top of runs/top_route_5.rst that put one net's slew over its limit
# at sign-off that the change passes had read under it, so the top's third
# change pass and the partition's clock sink pass read the wires as
# sign-off does. Like flow/extract.tcl, it writes no database.
set build $::env(BUILD_DIR)
read_db $build/route.odb
set corners {slow}
source flow/libraries.tcl
set_thread_count 8

source flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/route.spef
