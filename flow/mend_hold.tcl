# Hold misses that the global-route repair leaves, mended path by path

# repair_timing -hold puts its delay at the driver of a net whose loads
# share setup-critical paths, or nowhere: on the top of top_route_4 it left
# 14 capture registers up to 28.8 ps short at FF, on paths from cap_ready
# whose setup path at SS runs through another input of the same gate. This
# stage walks each remaining miss back from its endpoint and puts a hold
# cell on the first load pin of the path whose worst setup slack, through
# that pin at every corner, still holds the cell's delay, so that only the
# missing paths get delay. It reads and rewrites the global-route database.
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
read_db $build/groute.odb
set corners {slow fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8

# scan_en free and wires as in the global-route stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set top_layer [dict get {cdr_lane M6 cdr_top M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The same margins as the global-route stage: 12 ps of hold, and the setup
# slack that a pin must keep after the cell's delay at SS.
set hold_margin 12
set setup_margin 5

# Paths from the stream inputs get 12 ps more. Sign-off counts these inputs
# from the register nearest the mean clock arrival on its own extraction,
# which sat 10 to 11 ps earlier at FF than the one the flow's sessions
# choose (runs/signoff_20.rst: +5.2 ps here, -5.1 ps at sign-off).
set stream_margin 24
set stream_inputs [lmap port [get_ports {cmd_valid cmd_data[*] cap_ready}] {get_full_name $port}]

# Hold cells with their delay at SS and a fanout of one, with room for the
# wire and the slower input slew at the loaded pin: HB2xp67 about 75 ps,
# taken as 90; HB1xp67 about 40 ps, taken as 55, where the larger one would
# take more setup slack than the pin has.
set cells {HB2xp67_ASAP7_75t_R 90 HB1xp67_ASAP7_75t_R 55}
foreach {cell delay} $cells {
  unset_dont_use [get_lib_cells */$cell]
}

proc hold_misses {margin stream_margin stream_inputs} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $stream_margin -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    if {[get_property $end slack] < $margin || $start in $stream_inputs} {
      lappend misses $end
    }
  }
  return $misses
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

set inserted 0
set left {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses [hold_misses $hold_margin $stream_margin $stream_inputs]
  puts "mend_hold: pass $pass, [llength $misses] endpoints under $hold_margin ps, or $stream_margin ps from the stream inputs"
  if {![llength $misses]} break
  # Read every path's pins first, then choose, then insert: a slack query
  # or an insertion ends the paths found (OpenSTA's PathEnd points then
  # crash).
  set walks {}
  foreach end $misses {
    lappend walks [list [get_full_name [get_property $end endpoint]] \
      [lmap point [lreverse [get_property $end points]] {get_full_name [get_property $point pin]}]]
  }
  set chosen [dict create]
  set left {}
  foreach walk $walks {
    lassign $walk endpoint names
    set found 0
    foreach name $names {
      # load pins of cells only: not ports, not drivers
      if {[string first / $name] < 0} continue
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} continue
      if {[dict exists $chosen $name]} { set found 1; break }
      set slack [get_property $pin slack_max]
      if {$slack eq ""} continue
      foreach {cell delay} $cells {
        if {$slack >= $setup_margin + $delay} {
          dict set chosen $name $cell
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {!$found} {
      lappend left $endpoint
    }
  }
  puts "mend_hold: pass $pass, hold cells on [dict size $chosen] pins"
  if {![dict size $chosen]} break
  # The placer places each new cell at its load as it goes in. It is set
  # up after the paths are read, which its set-up ends.
  if {$pass == 1} {
    global_route -start_incremental
    detailed_placement
  }
  dict for {name cell} $chosen {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    incr inserted
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] \
      -buffer_name mend_hold_$inserted -net_name mend_hold_net_$inserted
  }
}
foreach {cell delay} $cells {
  set_dont_use [get_lib_cells */$cell]
}
puts "mend_hold: $inserted hold cells inserted"
if {[llength $left]} {
  puts "mend_hold: no load pin with the setup slack for a hold cell on: [lsort -unique $left]"
}

# Legalize with every other cell locked, and route the new nets.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
check_placement -verbose
global_connect
write_db $build/groute.odb

set report $build/mend_hold.rpt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay max -format end -group_path_count 10 >> $report
puts [read [open $report]]
