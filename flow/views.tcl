# Abstract and timing views of the placed partition

# Each corner's timing view is written in a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
set build $::env(BUILD_DIR)
set view $::env(VIEW)
read_db $build/place.odb

if {$view eq "lef"} {
  # abstract: pins, and every used layer blocked
  write_abstract_lef -bloat_occupied_layers $build/views/cdr_lane.lef
} else {
  set corners [list $view]
  source flow/libraries.tcl

  # Read the constraints without their driving cells, because
  # write_timing_model would count the driver into every arc, and the top
  # drives the pins itself.
  proc set_driving_cell {args} {}
  read_sdc constraints/cdr_lane_func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement

  write_timing_model -library_name cdr_lane_$view -cell_name cdr_lane $build/views/cdr_lane_$view.lib
}
