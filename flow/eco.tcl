# Engineering change on the routed level

# The routed database's misses are found on extracted wires, which the
# earlier stages only estimate: input ports that scan stitching joined
# straight to a flop after placement had buffered the ports, slew on long
# routed nets and hold at FF. Only new and changed cells move, and only
# their nets are routed again.

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
read_db $build/route.odb
set corners {slow fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free scan_en, as in placement, so that the repairs see its paths.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set top_layer [dict get {cdr_lane M6 cdr_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics of the routed wires, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
report_wns > $build/eco_before.rpt
report_wns -min >> $build/eco_before.rpt
report_check_types -max_slew -violators >> $build/eco_before.rpt

# Note every cell's master, place and status, to find what the edits change.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Each input port that meets a cell other than a buffer gets a buffer of its
# own beside it. Clock ports and nets kept as drawn are left alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  # Hold buffers (HB*) are buffers too.
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_[regsub -all {[\[\]]} [$bterm getName] _]
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# slew and capacitance, then hold at both corners, then setup
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize with every unchanged cell locked, so that only new and resized
# cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
puts "eco: [llength $changed] new or changed cells"
check_placement -verbose

# Route again every net on a new or changed cell.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted wires removed for rerouting"
global_route -end_incremental
source flow/route_changes.tcl
route_changes $build/eco_drc.rpt $build/eco_torn_nets.txt
check_antennas -report_file $build/eco_antennas.rpt

# fill and supplies, as after the first route
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $build/eco.odb
