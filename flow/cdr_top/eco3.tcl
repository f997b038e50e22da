# Third change pass on the routed top

# Sign-off of the top of runs/top_route_5.rst (runs/signoff_13.rst) and the
# project's flat clock check on the same layout left four kinds of miss,
# each with its cause read from the paths:
#
# - Setup at SS, -14.7 ps on 34 endpoints, all from cap_ready into capture
#   registers. Stream inputs count from the register nearest the mean clock
#   arrival; sign-off's choice arrives 11.3 ps later than the one that the
#   flow's sessions make, so that the change passes had read -3.4 ps.
# - Slew at SS on one net (_58555_/Y, 324.8 ps against 320 ps): a lane
#   configuration bit that runs to all four partitions on 78 fF of wire,
#   which the earlier passes read under their 10% margin, since their
#   extraction gives the cuts no resistance (flow/cdr_top/extract.tcl).
# - Clock slew at TT, 75.4 ps against 60 ps, at two port registers that sit
#   85 um from their leaf buffer on a net that the router ran on M2 and M3.
#
# The fixes, in order: the far clock sinks move to the nearest leaf buffer
# of their own branch; cells on paths with less than the setup target at SS
# take their SLVT twin, which has the same footprint and pins, each kept
# only where hold at every corner keeps its floor; and slew is repaired on
# the extraction with cut resistance. Only new and resized cells move, and
# only their nets and the moved sinks' nets are routed again. The clock
# tree stage builds the trunk's shared buffers and the branches' chains in
# SLVT itself (flow/cdr_top/cts_setup.tcl).

set build $::env(BUILD_DIR)
read_db $build/route.odb
set corners {slow typical fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free scan_en, as the earlier passes do, so that hold on shift paths counts.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}

# targets, in ps
# Setup: the 11.3 ps between the two choices of reference register, and
# about as much again for the choice moving with these edits.
set setup_target 20.0
# Hold: no swap may leave a pin with less than this at any corner.
set hold_floor 8.0
# Paths from the stream inputs keep 12 ps more, as in mend_hold: sign-off
# counts them from a reference register up to 11 ps earlier at FF than the
# flow's sessions choose (runs/signoff_20.rst).
set stream_floor 20.0
set stream_inputs [lmap port [get_ports {cmd_valid cmd_data[*] cap_ready}] {get_full_name $port}]
# Clock sinks farther than this from their leaf buffer move (85 um gave
# 75.4 ps at TT against 60 ps; the next farthest, at 56 um, stays).
set far_sink_um 60.0

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc corner_slack {corner side} {
  format %.1f [sta::worst_slack -corner $corner -$side]
}

proc report_state {label} {
  puts "eco3: $label: setup at SS [corner_slack slow max] ps, hold at FF [corner_slack fast min] ps,\
 at TT [corner_slack typical min] ps, at SS [corner_slack slow min] ps"
}

report_state before
report_check_types -max_slew -max_capacitance -violators > $build/eco3_before.rpt

# Note every cell's master, place and status, to find what the edits change.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus] [[$inst getMaster] getWidth]]
}
set touched_nets {}

remove_fillers
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# 1. Far clock sinks. A leaf net of the tree builder is named
# clknet_<level>_<index>__leaf_<branch net>, and its driver
# clkbuf_<level>_<index>__f_<branch net>; a sink moves to the nearest other
# leaf buffer of the same branch net, if that is at most half as far. The
# registers' branches near each partition share one target arrival, so a
# sink of one of them may move to a leaf of another. Where no such leaf is
# half as far, the sink gets a leaf buffer of its own beside it, of its
# leaf's cell and on its leaf's input net, so that its path keeps the same
# stages: on the top of 00fc5a1, u_capture.bank_enable[2] lay 91.6 um from
# the one leaf of its small branch.
set moved 0
foreach net [$block getNets] {
  if {![regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> branch]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set far [distance_um $sink $driver]
    if {$far <= $far_sink_um} continue
    set best NULL
    set best_distance $far
    set pattern "clkbuf_*__f_$branch"
    if {[regexp {^clock_net_branch_registers_lane\d$} $branch]} {
      set pattern "clkbuf_*__f_clock_net_branch_registers_lane\[0-3\]"
    }
    foreach other [$block getInsts] {
      if {![string match $pattern [$other getName]] || $other eq $driver} continue
      set near [distance_um $sink $other]
      if {$near < $best_distance} {
        set best $other
        set best_distance $near
      }
    }
    if {$best eq "NULL" || $best_distance > $far / 2} {
      set parent [[$driver findITerm A] getNet]
      if {$parent eq "NULL"} {
        error "eco3: leaf buffer [$driver getName] has no input net"
      }
      set name eco3_leaf_[$sink getName]
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set leaf [odb::dbInst_create $block [$driver getMaster] $name]
      lassign [centre $sink] x y
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $parent
      [$leaf findITerm Y] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      lappend touched_nets $net $parent
      puts [format "eco3: clock sink %s (%.1f um from %s) given leaf buffer %s on %s" [$sink getName] \
        $far [$driver getName] $name [$parent getName]]
      incr moved
      continue
    }
    set target [output_net $best]
    $iterm disconnect
    $iterm connect $target
    lappend touched_nets $net $target
    puts [format "eco3: clock sink %s moved from %s (%.1f um) to %s (%.1f um)" [$sink getName] \
      [$driver getName] $far [$best getName] $best_distance]
    incr moved
  }
}
puts "eco3: $moved clock sinks moved"
report_state "after the clock sinks"

# The SLVT twin of a cell, or "" where there is none.
proc slvt_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

# 2. Setup: data cells on paths short of the target at SS take their SLVT
# twin, the cells with the most hold slack first, each kept only where its
# output keeps the hold floor at every corner (the stream floor on paths
# from the stream inputs).
proc data_cell {inst} {
  set name [get_full_name $inst]
  if {[regexp {^(clkbuf|clkload|clock_)} $name]} {
    return 0
  }
  set master [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  return [expr {[slvt_twin $master] ne ""}]
}

# The paths are read from the timer's JSON report, by name, since path
# objects held across a swap are freed by the timing update.
package require json
proc setup_work {target file} {
  report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $target -format json > $file
  set stream [open $file]
  set report [json::json2dict [read $stream]]
  close $stream
  set work {}
  foreach check [dict get $report checks] {
    set endpoint [dict get $check endpoint]
    if {[llength [get_pins -quiet $endpoint]] != 1} continue
    set cells {}
    foreach point [dict get $check source_path] {
      set name [dict get $point instance]
      if {$name eq "" || ![dict exists $point pin]} continue
      set pin [get_pins -quiet [dict get $point pin]]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
      if {![data_cell [get_cells $name]]} continue
      lappend cells [list $name [dict get $point pin]]
    }
    set floor $::hold_floor
    if {[dict get $check startpoint] in $::stream_inputs} {
      set floor $::stream_floor
    }
    lappend work [list $endpoint $cells $floor]
  }
  return $work
}

set swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set work [setup_work $setup_target $build/eco3_paths.json]
  set progress 0
  foreach item $work {
    lassign $item endpoint_name cells floor
    set endpoint [get_pins $endpoint_name]
    if {[get_property $endpoint slack_max] >= $setup_target} continue
    set candidates {}
    foreach cell $cells {
      lassign $cell name pin_name
      lappend candidates [list [get_property [get_pins $pin_name] slack_min] $name $pin_name]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate hold name pin_name
      if {$hold < $floor} break
      set old [get_property [get_cells $name] ref_name]
      set new [slvt_twin $old]
      if {$new eq ""} continue
      replace_cell [get_cells $name] $new
      if {[get_property [get_pins $pin_name] slack_min] < $floor} {
        replace_cell [get_cells $name] $old
        continue
      }
      puts "eco3: setup swap $name $old -> $new for $endpoint_name"
      incr swaps
      incr progress
      if {[get_property $endpoint slack_max] >= $setup_target} break
    }
  }
  puts "eco3: setup round $round: [llength $work] endpoints under $setup_target ps, $progress cells to SLVT"
  if {$progress == 0} break
}
puts "eco3: $swaps data cells to SLVT"
report_state "after the setup swaps"
report_checks -path_delay max -corner slow -format end -group_path_count 20 > $build/eco3_setup.rpt

# Where the timer's worst slack disagrees with its path reports, name the
# vertex that gives it.
if {[catch {
  set vertex [sta::worst_slack_vertex max]
  puts "eco3: worst setup vertex [get_full_name [$vertex pin]]"
} message]} {
  puts "eco3: no worst setup vertex ($message)"
}
report_tns

# 3. Slew on the extraction with cut resistance. The resizer's own repair
# estimates the wires it reads (EST-0027 without estimated parasitics), so
# the drivers of standard-cell pins over 95% of the 320 ps limit at any
# corner are sized here on the extracted wires: first the SLVT twin, then
# wider cells of the same function in SLVT, until the pin is under 304 ps.
# This session's extraction is sign-off's, so 5% serves. The partitions'
# and SRAMs' pins have no slew limit in their views and are left out; the
# lane configuration nets reach the partitions' pins at up to 446 ps at SS
# (eco3_slew.rpt), which the partition's timing view takes in its tables.
set slew_target 304.0
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators > $build/eco3_slew.rpt
set_max_transition 320 [current_design]
set stream [open $build/eco3_slew.rpt]
set slow_pins {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
      lappend slow_pins $name
    }
  }
}
close $stream
puts "eco3: [llength $slow_pins] pins over $slew_target ps: $slow_pins"

proc driver_of {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

foreach name $slow_pins {
  set pin [get_pins $name]
  if {[get_property $pin slew_max] <= $slew_target} continue
  set driver [driver_of $pin]
  if {$driver eq ""} {
    error "eco3: no driver for $name"
  }
  set inst [get_cells -of_objects $driver]
  set old [get_property $inst ref_name]
  if {![regexp {^([A-Z0-9]+x)[^_]+_ASAP7_75t_(L|R|SL)$} $old -> family]} {
    error "eco3: $name: driver $old is not a standard cell"
  }
  # the SLVT twin, then the wider SLVT cells of the family, narrowest first
  set width [[[ord::get_db] findMaster $old] getWidth]
  set choices {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set candidate [$master getName]
      if {![string match "${family}*_ASAP7_75t_SL" $candidate]} continue
      if {[$master getWidth] < $width} continue
      lappend choices [list [$master getWidth] $candidate]
    }
  }
  set fixed 0
  foreach choice [lsort -integer -index 0 $choices] {
    set new [lindex $choice 1]
    if {![replace_cell $inst $new]} continue
    set slew [get_property $pin slew_max]
    puts "eco3: slew at $name: [get_full_name $inst] $old -> $new gives $slew ps"
    if {$slew <= $slew_target} {
      set fixed 1
      break
    }
  }
  if {!$fixed} {
    puts "eco3: MISS: no cell of $family brings $name under $slew_target ps; left at $slew ps"
  }
}
report_state "after the slew repair"

# Legalize with every unchanged cell locked, so that only new and resized
# cells move. A twin of the same width keeps its place.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 3] != [[$inst getMaster] getWidth]} {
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
puts "eco3: [llength $changed] new or resized cells"
check_placement -verbose

# Route again every net on a new or resized cell, and the moved sinks' nets.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend touched_nets $net
  }
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco3: $rerouted wires removed for rerouting"
global_route -end_incremental
source flow/route_changes.tcl
route_changes $build/eco3_drc.rpt $build/eco3_torn_nets.txt
check_antennas -report_file $build/eco3_antennas.rpt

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
  error "eco3: the design has unrouted nets"
}
write_db $build/eco.odb
