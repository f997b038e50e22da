# Extraction of the routed top with the resistance of each cut

# The flow's own extraction (flow/extract.tcl) reads the technology LEF,
# which gives the cuts no resistance. Sign-off extracts with the platform's
# via resistances ('signoff help timing', parasitics), and on the top of
# runs/top_route_5.rst the difference put one net's slew over its limit at
# sign-off that the change passes had read under it. This session gives the
# cuts the platform's values (setRC.tcl, in ohms; V9 takes V8's, which the
# platform leaves out), so that the top's third change pass reads the wires
# as sign-off does. Like flow/extract.tcl, it writes no database.
set build $::env(BUILD_DIR)
read_db $build/route.odb
set corners {slow}
source flow/libraries.tcl
set_thread_count 8

set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    error "extract: no cut layer $layer in the technology"
  }
  $found setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/route.spef
