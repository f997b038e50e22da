# Placement

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
read_db $build/scan.odb
set corners {slow}
source flow/libraries.tcl
read_sdc constraints/${level}_func.sdc
set_thread_count 8

# wire models, with clock wires estimated on M5
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Route signals up to the level's top layer: M6 in a partition, M7 at the top.
set top_layer [dict get {cdr_lane M6 cdr_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Stop on an endpoint that no constraint reaches.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $build/place_check_setup.rpt
if {[file size $build/place_check_setup.rpt] > 0} {
  puts [read [open $build/place_check_setup.rpt]]
  error "place: check_setup found unconstrained or badly clocked logic"
}

# Then free scan_en, which the functional constraints hold at 0, so that
# repair buffers its tree. The shift mode times it at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# timing-driven global placement
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
global_placement -timing_driven -density $density

# stitch the scan chains by location
set scan_procedures_only 1
source flow/scan.tcl
stitch_chains [ord::get_db_block] $level

# Give every input port a buffer of its own, so that the pin's load is one
# cell's and the electrical check finds no port that meets logic directly.
# Clock ports and nets kept as drawn (the top's lane side) get none. This
# follows the stitching, which joins the chains' scan_in ports to their
# first flops: buffered before it, two of the partition's scan_in ports
# still met their flops directly.
buffer_ports -inputs
estimate_parasitics -placement

# repair slew, capacitance and fanout, then setup, then legalize
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the new buffers' supplies, and stop on any instance off the grid.
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on a macro that is not fixed inside the core, or that overlaps another.
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] is not fixed inside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

# Record the flow's settings in the database for the floorplan check.
odb::dbStringProperty_create $block flow_routing_layers "M2-$top_layer"
write_db $build/place.odb

# report timing at SS with derates, and utilization
set report $build/place.rpt
report_design_area
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
puts [read [open $report]]
