# Global route of the placed partition

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
read_db $build/place.odb
set corners {slow}
source flow/libraries.tcl
read_sdc constraints/${level}_func.sdc
set_thread_count 8

# scan_en free, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# wire models and layers as in placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [dict get {cdr_lane M6 cdr_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Keep a quarter of every layer's tracks for detailed routing.
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route through congestion, so that its overflow is reported.
global_route -allow_congestion -verbose \
  -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing
write_db $build/groute.odb

# report timing at SS on global-route parasitics
set report $build/groute.rpt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
puts [read [open $report]]
