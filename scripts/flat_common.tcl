# Flat session across the hierarchy

# Return an environment setting, or stop when a required one is missing.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "flat: $name is not set"
}

# Stop on an input file that does not exist.
proc require_file {path} {
  if {![file readable $path]} {
    error "flat: cannot read $path"
  }
  return $path
}

# Load the kit's cells and both SRAM views for each corner. The partition's
# own Liberty view is not read, so that cdr_lane links to its netlist.
proc read_cells {corners} {
  set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_msg 1212
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
  }
}

# Build the flat design from the environment: netlists, parasitics and the
# top's constraints for one mode. Returns a dict of what was read.
proc load_flat {corners} {
  set mode [setting MODE func]
  if {$mode ni {func shift}} {
    error "flat: MODE must be func or shift, not $mode"
  }
  set top_netlist [require_file [setting TOP_NETLIST]]
  set lane_netlist [require_file [setting LANE_NETLIST]]
  set clocks [setting CLOCKS propagated]
  if {$clocks ni {propagated ideal}} {
    error "flat: CLOCKS must be propagated or ideal, not $clocks"
  }

  # Parasitics are required unless NO_SPEF=1 asks for a run without them.
  set no_spef [expr {[setting NO_SPEF 0] eq "1"}]
  if {$no_spef} {
    set parasitics "none (NO_SPEF=1), pin loads only"
  } else {
    set top_spef [require_file [setting TOP_SPEF]]
    set lane_spef [require_file [setting LANE_SPEF]]
    set parasitics "$top_spef, $lane_spef for u_lane0 to u_lane3"
  }

  # cells, then both netlists linked as one design
  puts "flat: reading cells for $corners"
  read_cells $corners
  puts "flat: reading $top_netlist and $lane_netlist"
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design cdr_top
  set lanes [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3}]
  if {[llength $lanes] != 4} {
    error "flat: expected u_lane0 to u_lane3 in the top, found [llength $lanes]"
  }
  foreach lane $lanes {
    if {[get_property $lane ref_name] ne "cdr_lane" || ![get_property $lane is_hierarchical]} {
      error "flat: [get_full_name $lane] is not linked to the cdr_lane netlist"
    }
  }

  # parasitics of the top and of each copy of the partition
  if {!$no_spef} {
    puts "flat: reading $top_spef"
    read_spef $top_spef
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      puts "flat: reading $lane_spef for $lane"
      read_spef -path $lane $lane_spef
    }
  }

  # Propagate the clocks before the constraints are read, because the port
  # budgets take their reference pins from the propagated arrivals.
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  set sdc constraints/cdr_top_$mode.sdc
  puts "flat: reading $sdc with $clocks clocks"
  read_sdc [require_file $sdc]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  apply_partition_exceptions
  restate_lane_references $mode

  return [dict create mode $mode clocks $clocks parasitics $parasitics \
    top_netlist $top_netlist lane_netlist $lane_netlist no_spef $no_spef]
}

# The top's constraints see each partition as its Liberty view, so the
# partition's own exceptions are applied here to each copy. Each lane clock
# meets core_clk only on the first stages of the synchronizers, which are
# bounded at 600 ps of data delay and have no hold check, as in the
# partition's constraints.
proc apply_partition_exceptions {} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
  foreach lane {0 1 2 3} {
    set first_stages [get_pins -quiet u_lane$lane/*stage1*/D]
    if {[llength $first_stages] == 0} {
      error "flat: no synchronizer first stage in u_lane$lane"
    }
    foreach clock [list lane_clk$lane core_clk] {
      set_max_delay 600 -ignore_clock_latency -from [get_clocks $clock] -to $first_stages
      set_false_path -hold -from [get_clocks $clock] -to $first_stages
    }
  }
}

# The top's constraints count the lane chains' ports (and in shift the lane
# words) from the mean lane clock arrival at the registers. At the top alone
# the lane clocks reach no register of its own, so that mean is the clock's
# edge at the port, and the partition counts the same ports from the edge at
# its lane_clk pin. Flat, the mean would fall on the partition's registers,
# 216 ps down its lane tree at SS, and add that tree to every budget. The
# flat run therefore states these budgets from the edge at the port, with
# the top's own figures, as both levels do.
proc restate_lane_references {mode} {
  foreach lane {0 1 2 3} {
    set chain [expr {5 * $lane + 4}]
    set inputs [get_ports "scan_in\[$chain\]"]
    set outputs [get_ports "scan_out\[$chain\]"]
    if {$mode eq "func"} {
      set budget 534
    } else {
      set budget 5000
      set inputs [concat $inputs [get_ports "lane_valid$lane lane_data$lane\[*\]"]]
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      error "flat: lane $lane's chain ports not found"
    }
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay -clock lane_clk$lane -max $budget $inputs
    set_input_delay -clock lane_clk$lane -min 0 $inputs
    set_output_delay -clock lane_clk$lane -max $budget $outputs
    set_output_delay -clock lane_clk$lane -min 0 $outputs
  }
}

# Write a line to the terminal and to the report.
proc report_line {channel text} {
  puts $text
  puts $channel $text
}

# Print the inputs of the session at the head of a report.
proc report_inputs {channel inputs corners} {
  report_line $channel "mode: [dict get $inputs mode], corners: $corners"
  report_line $channel "netlists: [dict get $inputs top_netlist], [dict get $inputs lane_netlist]"
  report_line $channel "parasitics: [dict get $inputs parasitics]"
  report_line $channel "clocks: [dict get $inputs clocks]"
}
