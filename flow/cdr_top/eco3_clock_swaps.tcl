# Named clock cells of the top to SLVT

# The second section of the third change pass (flow/cdr_top/eco3.tcl) up to
# c938b19, where it ran after the far clock sinks, with that pass's procs and
# timer loaded. Since 2146fd3 the clock tree stage builds these cells in SLVT,
# and no build step runs it.

# Named clock cells to their SLVT twin. A missing name stops the pass,
# since the arrivals above were read on these cells.
set clock_swaps {
  clock_trunk_root
  clock_trunk_centre
  clock_delay_interface_lane3_2
  clock_delay_interface_lane3_3
}
foreach name $clock_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco3: no clock cell $name"
  }
  set old [[$inst getMaster] getName]
  set new [slvt_twin $old]
  if {$new eq ""} {
    error "eco3: $name ($old) has no SLVT twin"
  }
  set hold_before [corner_slack fast min]
  replace_cell [get_cells $name] $new
  set hold_after [corner_slack fast min]
  puts "eco3: clock cell $name $old -> $new; hold at FF $hold_before -> $hold_after ps"
  if {$hold_after < $hold_before - 0.5 && $hold_after < $hold_floor} {
    replace_cell [get_cells $name] $old
    puts "eco3: clock cell $name back to $old, since hold fell under the floor"
  }
}
report_state "after the clock cells"
