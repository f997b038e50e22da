# Top floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# read the kit, the partition's abstract and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef partition/cdr_lane/cdr_lane.lef
set corners {slow}
source flow/libraries.tcl
read_verilog $build/synth.v
link_design cdr_top
read_sdc constraints/cdr_top_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the outline from the partition: four in a row with 10 um channels and
# 5 um at each end, and above them a band for the interface registers and a
# strip for the upright capture SRAMs. Sizes stay on 2.16 um in y, where rows
# and M4 tracks meet.
set lane [$db findMaster cdr_lane]
set ram [$db findMaster fakeram_256x128]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set channel 10.0
set end_margin 5.0
set register_band 8.0
set lane_pitch [expr {0.432 * ceil(($lane_width + $channel) / 0.432)}]
set die_width [expr {0.432 * ceil((3 * $lane_pitch + $lane_width + 2 * $end_margin) / 0.432)}]
set ram_y [expr {2.16 * ceil(($lane_height + $register_band) / 2.16)}]
set die_height [expr {2.16 * ceil(($ram_y + $ram_height + 3.0) / 2.16)}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um" \
  $lane_width $lane_height $die_width $die_height]

# rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Put the partitions in a row, flush with the south edge under their PHY pins.
set lane_west [expr {0.432 * round($end_margin / 0.432)}]
foreach index {0 1 2 3} {
  set x [expr {$lane_west + $index * $lane_pitch}]
  place_macro -macro_name u_lane$index -location [list $x 0] -orientation R0 -exact
}

# Stand the capture SRAMs upright, a pair at each end of the north strip,
# mirrored so that their pins face the centre. The RAMs block M1 to M4, so
# between them only M6 runs east to west, and with the pairs beside the
# crossbar global route overflowed there. The outer RAM keeps 10.8 um, two
# M6 strap pitches, to the die edge for the grid, and each pair a 20 um
# channel for the inner RAM's pins. Banks 0 and 1 go west, 2 and 3 east.
set middle [expr {$die_width / 2}]
set pin_channel 20.0
set edge_gap 10.8
set outer_west [expr {0.432 * round($edge_gap / 0.432)}]
set inner_west [expr {0.432 * round(($outer_west + $ram_width + $pin_channel) / 0.432)}]
set outer_east [expr {0.432 * round(($die_width - $edge_gap - $ram_width) / 0.432)}]
set inner_east [expr {0.432 * round(($outer_east - $pin_channel - $ram_width) / 0.432)}]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "floorplan: expected four capture SRAMs, found [llength $banks]"
}
foreach name $banks x [list $outer_west $inner_west $inner_east $outer_east] \
    orientation {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $x $ram_y] -orientation $orientation -exact
  puts "floorplan: $name at $x $ram_y $orientation"
}

# Keep rows only above the partitions, and block the plain channels beside
# them, so that no cell lands there and they need no grid of their own.
set core_bottom [expr {round(($lane_height + 0.5) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $core_bottom} {
    odb::dbRow_destroy $row
  }
}
set channel_edges [list 0]
foreach index {0 1 2 3} {
  set box [[$block findInst u_lane$index] getBBox]
  lappend channel_edges [$box xMin] [$box xMax]
}
lappend channel_edges [expr {round($die_width * $dbu)}]
foreach {left right} $channel_edges {
  odb::dbBlockage_create $block $left 0 $right $core_bottom
}

# taps, with rows cut around the macros
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Put each lane's top pins right under its partition's own pins.
foreach index {0 1 2 3} {
  set inst [$block findInst u_lane$index]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^lane_(clk|rst_n|valid|data)(\[\d+\])?$} $name -> signal bit]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name lane_$signal$index$bit -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.384} -force_to_die_boundary
  }
}

# Keep the lane side's nets as drawn. They run from the die edge straight
# into the partition, so a repair buffer could only stand above the
# partition, 130 um away.
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_lane$index] getITerms] {
    if {[regexp {^lane_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Each lane-side port lies on its partition's pin, on the same layer, so
# the two connect by abutment and the net needs no wire. Such nets are
# marked special, so that the routers leave them and the route check counts
# them as connected; a port that misses its pin stays a plain net and is
# routed.
set abutting 0
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_lane$index] getITerms] {
    if {![regexp {^lane_} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
    set layers [lsort -unique [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {
      lmap geometry [$mpin getGeometry] {[$geometry getTechLayer] getName}
    }]]]
    set pin_box [$iterm getBBox]
    foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers
            && [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax]
            && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
          $net setSpecial
          incr abutting
        }
      }
    }
  }
}
puts "floorplan: $abutting lane-side nets connect by abutment"

# Pins snap to the nearest track without comment.
suppress_message PPL 70

# Spread pins evenly between two points of the north edge, in the order
# given, over the length that the chain ports' windows leave free.
proc spread_pins {names x0 x1 y} {
  set segments [list [list $x0 $x1]]
  foreach window $::reserved_windows {
    lassign $window low high
    set cut {}
    foreach segment $segments {
      lassign $segment a b
      if {$high <= $a || $low >= $b} {
        lappend cut $segment
        continue
      }
      if {$low > $a} { lappend cut [list $a $low] }
      if {$high < $b} { lappend cut [list $high $b] }
    }
    set segments $cut
  }
  set free 0.0
  foreach segment $segments {
    set free [expr {$free + [lindex $segment 1] - [lindex $segment 0]}]
  }
  set step [expr {$free / [llength $names]}]
  set along [expr {$step / 2}]
  foreach name $names {
    # walk the free segments to the point that lies this far along them
    set rest $along
    foreach segment $segments {
      lassign $segment a b
      if {$rest <= $b - $a} break
      set rest [expr {$rest - ($b - $a)}]
    }
    set x [expr {$a + $rest}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# Put each partition's chain ports on the north edge straight above the
# partition's own scan pins, on the top's bits 5 i to 5 i + 4. Placed over
# the centre, the far partitions' chains ran 230 um or more, and their
# functional-mode budgets failed by 56 ps at placement. M5 runs north to
# south over the capture SRAMs, which block only M1 to M4.
set ::reserved_windows {}
foreach index {0 1 2 3} {
  set low 1e9
  set high -1e9
  foreach iterm [[$block findInst u_lane$index] getITerms] {
    if {![regexp {^scan_(in|out)\[(\d)\]$} [[$iterm getMTerm] getName] -> direction bit]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [format {scan_%s[%d]} $direction [expr {5 * $index + $bit}]] -layer M5 \
      -location [list $x $die_height] -pin_size {0.024 0.384} -force_to_die_boundary
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  # Other pins keep 0.5 um clear of the chain ports.
  lappend ::reserved_windows [list [expr {$low - 0.5}] [expr {$high + 0.5}]]
}

# Put the command stream west of core_clk and the capture stream east of it,
# both over the centre, and reset and scan beyond them.
proc bus_pins {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set command [bus_pins $block {cmd_valid cmd_ready cmd_data*}]
set capture [bus_pins $block {cap_valid cap_ready cap_data*}]
set west_rest [bus_pins $block {core_rst_n scan_en}]
lappend west_rest {*}[lmap bit {20 21 22 23} {format {scan_in[%d]} $bit}]
set east_rest [lmap bit {20 21 22 23} {format {scan_out[%d]} $bit}]
spread_pins $command [expr {$middle - 60.0}] [expr {$middle - 1.0}] $die_height
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] \
  -pin_size {0.024 0.384} -force_to_die_boundary
spread_pins $capture [expr {$middle + 1.0}] [expr {$middle + 100.0}] $die_height
spread_pins $west_rest [expr {$middle - 100.0}] [expr {$middle - 61.0}] $die_height
spread_pins $east_rest [expr {$middle + 101.0}] [expr {$middle + 130.0}] $die_height

# Stop on a pin left without a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

# Buffer the partitions' chain outputs at their ports on the north edge,
# because each partition pin would otherwise drive its port straight, 130 um
# away. The placer puts each buffer, as it does the tie cells below.
foreach index {0 1 2 3} {
  foreach bit {0 1 2 3 4} {
    set chain [expr {5 * $index + $bit}]
    set bterm [$block findBTerm [format {scan_out[%d]} $chain]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name chain_output_buffer$chain
    foreach inst [$block getInsts] {
      if {[string match chain_output_buffer$chain* [$inst getName]]} {
        $inst setPlacementStatus NONE
      }
    }
  }
}

# Reserve a third of the M7 tracks over the whole outline for the chip's
# buses, in bands that the top's own M7 straps avoid. Six band periods make
# one partition pitch, so that every partition copy sees the bands at the
# same place and one set of M7 crossings onto its M6 supply pins serves all
# four. Each band is one track wider than a third of its period, so that the
# blocked tracks reach a third.
set m7 [[$db getTech] findLayer M7]
set period [expr {$lane_pitch / 6}]
set band [expr {0.064 * (ceil($period / 3 / 0.064) + 1)}]
puts [format "floorplan: partition pitch %.3f um, M7 bands %.3f um every %.3f um" \
  $lane_pitch $band $period]
set bands [expr {int(ceil($die_width / $period - 1e-6))}]
for {set index 0} {$index < $bands} {incr index} {
  set x [expr {$index * $period}]
  set x1 [expr {min($x + $band, $die_width)}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
}

# One tie cell for each load, placed beside it by the placer. Synthesis
# gives each tie value one cell: on the routed top of top_route_2 one TIELO
# net ran 24 loads, SRAM data bits and crossbar registers, across the die,
# and its slew reached 1.476 ns at SS (the limit is 0.32 ns).
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 1.0 [get_lib_pins */$master/$port]
}

# Leave the new tie cells to the placer. repair_tie_fanout puts each on its
# load's pin, on top of an SRAM for the SRAMs' data bits, and the grid check
# then finds them off the rails.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Record the floorplan's settings in the database for the floorplan check.
odb::dbStringProperty_create $block flow_macro_halo "$halo $halo"
odb::dbStringProperty_create $block flow_m7_band "$band $period"

write_db $build/floorplan.odb
