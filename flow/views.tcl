# Abstract and timing views of the partition

# Each corner's timing view is written in a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
set build $::env(BUILD_DIR)
set view $::env(VIEW)

# views of the routed partition
set folder views
read_db $build/final.odb

if {$view eq "lef"} {
  # abstract: pins, and every used layer blocked
  write_abstract_lef -bloat_occupied_layers $build/$folder/cdr_lane.lef
} else {
  set corners [list $view]
  source flow/libraries.tcl

  # Read the constraints without their driving cells, because
  # write_timing_model would count the driver into every arc, and the top
  # drives the pins itself.
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/cdr_lane_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef

  write_timing_model -library_name cdr_lane_$view -cell_name cdr_lane $build/$folder/cdr_lane_$view.lib

  # Write the lane clock's mean arrival at the registers, in ps, for the
  # integration notes, since the timing view hides the registers.
  set latency [open $build/$folder/cdr_lane_${view}_lane_clock.txt w]
  puts $latency [format %.1f [mean_clock_arrival lane_clk]]
  close $latency
}
