# Clock sinks over the slew limit, moved to a nearer leaf buffer

# Sign-off limits clock slew at TT to 60 ps. On the partition of 76a5998 one
# flop of the crossing detector lay 22 um from its leaf buffer on a net of
# four sinks and read 64.2 ps at TT, while another leaf buffer of the same
# gated clock stood 4.1 um away. A sink over the target moves to the
# nearest other leaf buffer of its clock, if that is at most half as far.
# Only the two leaf nets of each moved sink are routed again.
set build $::env(BUILD_DIR)
read_db $build/route.odb
set corners {typical}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/cdr_lane_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M4-M6

# parasitics with the cuts' resistance, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}

# target at TT, in ps, 2 ps under the limit
set slew_target 58.0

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the sinks over the target. A leaf net of the tree builder is named
# clknet_leaf_<index>_<clock net>, and its driver clkbuf_leaf_<index>_<clock net>.
set moves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock_net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set pin [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_target} continue
    set far [distance_um $sink $driver]
    set best NULL
    set best_distance $far
    foreach other [$block getInsts] {
      if {![regexp "^clkbuf_leaf_\\d+_[string map {. \\. [ \\[ ] \\]} $clock_net]\$" [$other getName]]} continue
      if {$other eq $driver} continue
      set near [distance_um $sink $other]
      if {$near < $best_distance} {
        set best $other
        set best_distance $near
      }
    }
    if {$best eq "NULL" || $best_distance > $far / 2} {
      error "clock_sinks: [$sink getName] reads [format %.1f $slew] ps at TT, and no leaf of $clock_net is half as far as its own"
    }
    lappend moves [list $iterm $net $best $slew $far $best_distance]
  }
}

# Move each sink and route both leaf nets again.
remove_fillers
global_route -start_incremental
foreach move $moves {
  lassign $move iterm net best slew far near
  set target [output_net $best]
  $iterm disconnect
  $iterm connect $target
  foreach changed [list $net $target] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts [format "clock_sinks: %s (%.1f ps at TT, %.1f um) moved to %s (%.1f um)" \
    [[$iterm getInst] getName] $slew $far [$best getName] $near]
}
global_route -end_incremental
puts "clock_sinks: [llength $moves] sinks moved"
if {[llength $moves] > 0} {
  source flow/route_changes.tcl
  route_changes $build/clock_drc.rpt $build/clock_torn_nets.txt
}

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
  error "clock_sinks: the design has unrouted nets"
}
write_db $build/eco.odb
