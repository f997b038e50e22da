# Hold delay trimmed in the partition's channel

# The partition's channel between its register file stacks holds the lane
# input registers and the lane word's hold delay, which sits next to the
# word's pins under the channel. On the signed-off partition
# (runs/signoff_11.rst) the channel read 48.1% full against the 45% target
# of the floorplan check, 80.3 um2 of it hold buffers, and the hold repair
# of the clock tree stage, sized on estimated wires, had left the word with
# more delay than it needs: on the extracted partition its 257 bits met hold
# at FF by 12.8 to 146.5 ps, median 51.7 ps, against the 12 ps margin that
# the repair aims at (runs/lane_trim_1.rst). Each hold buffer in the channel
# whose paths keep the trim target without it is taken out, and each that
# must stay takes the smallest of the kit's hold buffers that keeps the
# target. Setup only gains. Only the changed nets are routed again.

set build $::env(BUILD_DIR)
read_db $build/route.odb
set corners {slow fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/cdr_lane_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free scan_en, as the other passes do, so that hold on shift paths counts.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M6 -clock M4-M6
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}

# targets, in ps
# Hold at every corner after the trim: the repair's 12 ps margin and as much
# again for the few picoseconds that flat timing reads worse than the
# partition alone.
set hold_target 20.0
# A removed buffer's delay is read from the path; its pin's load and the
# joined wire move the next stage by a few picoseconds more. On the
# partition of runs/signoff_11.rst this allowance fell short by up to
# 6.4 ps: the worst trimmed bit read 13.6 ps at FF once routed and
# extracted, above the repair's 12 ps (runs/lane_trim_1.rst).
set removal_allowance 5.0

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc report_state {label} {
  puts "trim: $label: setup at SS [format %.1f [sta::worst_slack -corner slow -max]] ps,\
 hold at FF [format %.1f [sta::worst_slack -corner fast -min]] ps"
}

# The channel, as the floorplan recorded it, and the share of it that cells
# fill, counted as the floorplan check counts it.
set channel [odb::dbStringProperty_find $block flow_channel]
if {$channel eq "NULL"} {
  error "trim: the floorplan recorded no channel"
}
lassign [$channel getValue] cx0 cy0 cx1 cy1

proc inside_channel {inst} {
  global cx0 cy0 cx1 cy1
  set box [$inst getBBox]
  set w [expr {min([$box xMax], $cx1) - max([$box xMin], $cx0)}]
  set h [expr {min([$box yMax], $cy1) - max([$box yMin], $cy0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  expr {double($w) * $h / ([$box getDX] * [$box getDY])}
}

proc channel_density {} {
  global block cx0 cy0 cx1 cy1
  set filled 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set w [expr {min([$box xMax], $cx1) - max([$box xMin], $cx0)}]
    set h [expr {min([$box yMax], $cy1) - max([$box yMin], $cy0)}]
    if {$w > 0 && $h > 0} {
      set filled [expr {$filled + double($w) * $h}]
    }
  }
  expr {100.0 * $filled / (double($cx1 - $cx0) * ($cy1 - $cy0))}
}

report_state before
puts [format "trim: channel %.1f%% full before" [channel_density]]

# candidates: the hold repair's buffers with most of their area in the
# channel, each with one input and one load
proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    return [expr {[llength [$net getITerms]] == 2}]
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![string match HB* [[$inst getMaster] getName]]} continue
  if {[inside_channel $inst] < 0.5 || ![single_load $inst]} continue
  lappend candidates [$inst getName]
}
puts "trim: [llength $candidates] hold buffers in the channel with one load"

# 1. Read, before any change, the worst hold path through each candidate:
# its slack, its endpoint and the candidate's own delay on it (the
# arrival at its output less that at its input). The paths come from the
# timer's JSON report by name.
package require json
proc path_through {name} {
  global build
  set file $build/trim_path.json
  report_checks -path_delay min -through [get_pins $name/A] -format json > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set report [json::json2dict [string range $text [string first "\{" $text] end]]
  set checks [dict get $report checks]
  if {[llength $checks] != 1} {
    return {}
  }
  set check [lindex $checks 0]
  set in ""
  set out ""
  foreach point [dict get $check source_path] {
    if {[dict get $point pin] eq "$name/A"} { set in [dict get $point arrival] }
    if {[dict get $point pin] eq "$name/Y"} { set out [dict get $point arrival] }
  }
  if {$in eq "" || $out eq ""} {
    return {}
  }
  list [expr {[dict get $check slack] * 1e12}] [dict get $check endpoint] [expr {($out - $in) * 1e12}]
}

set paths [dict create]
foreach name $candidates {
  set path [path_through $name]
  if {$path eq {}} {
    error "trim: no single hold path through $name"
  }
  dict set paths $name $path
}

# 2. Removals, the candidates on the paths with the most slack first. Each
# endpoint keeps the sum of the delay taken from its paths, so that two
# buffers on one chain are not both counted against the same slack.
# An input port must still meet a buffer once a buffer on its net goes.
proc keeps_port_buffer {inst} {
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "NULL" || [llength [$in_net getBTerms]] == 0} {
    return 1
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {![regexp {^(HB|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set taken [dict create]
set removals {}
foreach name [lsort -command {apply {{a b} {
    global paths
    set sa [lindex [dict get $paths $a] 0]
    set sb [lindex [dict get $paths $b] 0]
    expr {$sa < $sb ? 1 : ($sa > $sb ? -1 : 0)}
  }}} $candidates] {
  lassign [dict get $paths $name] slack endpoint delay
  if {![keeps_port_buffer [$block findInst $name]]} continue
  set before [expr {[dict exists $taken $endpoint] ? [dict get $taken $endpoint] : 0.0}]
  set cost [expr {$delay + $removal_allowance}]
  if {$slack - $before - $cost < $hold_target} continue
  dict set taken $endpoint [expr {$before + $cost}]
  lappend removals $name
}
puts "trim: [llength $removals] hold buffers to take out"

# 3. Downsizing, live on the extracted wires, for candidates that stay and
# whose endpoint loses nothing to a removal: the smallest hold buffer that
# keeps the target at the buffer's output, whose slack is the worst of
# every path through it at every corner.
set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set resized 0
set resized_names {}
foreach name $candidates {
  if {$name in $removals} continue
  lassign [dict get $paths $name] slack endpoint delay
  if {[dict exists $taken $endpoint]} continue
  set cell [get_cells $name]
  set old [get_property $cell ref_name]
  if {![regexp {^(HB\dxp67)_ASAP7_75t_(L|R|SL)$} $old -> size vt]} continue
  foreach smaller [lrange $sizes 0 [expr {[lsearch $sizes $size] - 1}]] {
    replace_cell $cell ${smaller}_ASAP7_75t_$vt
    if {[get_property [get_pins $name/Y] slack_min] * 1.0 >= $hold_target} {
      puts "trim: $name $old -> ${smaller}_ASAP7_75t_$vt"
      lappend resized_names $name
      incr resized
      break
    }
    replace_cell $cell $old
  }
}
puts "trim: $resized hold buffers made smaller"

# 4. Take the removals out: each buffer's load moves to the net that feeds
# it, and its own output net goes.
remove_fillers
global_route -start_incremental
set touched_nets {}
foreach name $removals {
  set inst [$block findInst $name]
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "trim: $name is not joined on both sides"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend touched_nets [$in_net getName]
}
foreach name $resized_names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
}
puts [format "trim: channel %.1f%% full after" [channel_density]]

# The endpoints of every removed or resized buffer's path, for the check
# that follows the pass (flow/cdr_lane/trim_check.tcl).
set stream [open $build/trim_endpoints.txt w]
foreach name [concat $removals $resized_names] {
  puts $stream "$name [lindex [dict get $paths $name] 1]"
}
close $stream

# Route again every net on a removed or resized buffer.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "trim: $rerouted wires removed for rerouting"
global_route -end_incremental
source flow/route_changes.tcl
route_changes $build/trim_drc.rpt $build/trim_torn_nets.txt
check_antennas -report_file $build/trim_antennas.rpt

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
  error "trim: the design has unrouted nets"
}
# The stage checks this database before it hands it on as trim/eco.odb.
write_db $build/trimmed.odb
