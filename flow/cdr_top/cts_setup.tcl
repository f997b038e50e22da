# Clock trunk and branches of the top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Mean core_clk arrival after a partition's pin, in ps, at its registers
# and at its port registers, read from flat timing of the routed partition
# (the flat clock check of runs/signoff_23.rst, less each pin's arrival; the
# four copies agree within 0.3 ps). Its timing view can not give these,
# because its clock tree paths are timed with an ideal slew at the pin and
# run up to the register files. A partition laid out again needs them read
# again.
set partition_registers {slow 305.7 fast 190.9}
set partition_ports {slow 298.1 fast 192.6}

# Create a clock buffer at a point, driven from a net, and return it with
# its own output net. Trunk and delay cells are marked as the tree's own, so
# that the tree builder leaves their nets as they are.
proc clock_buffer {name master x y input_net {own 1}} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block clock_net_[string range $name 6 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$own} {
    $inst setSourceType TIMING
  }
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

proc midpoint {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the point at a fraction of the way from one point to another,
# running first north or south and then east or west, or the other way
# round when asked.
proc along {from to fraction {first vertical}} {
  if {$first ne "vertical"} {
    lassign [along [lreverse $from] [lreverse $to] $fraction] y x
    return [list $x $y]
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set distance [expr {$fraction * $length}]
  if {$distance <= $vertical} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
  }
  set rest [expr {$distance - $vertical}]
  return [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
}

# Run the trunk from one point to another with BUFx12 repeaters at most
# trunk_segment apart, and return the net that arrives.
set trunk_segment [expr {100.0 * $dbu}]
proc trunk_run {name from to net} {
  global trunk_segment
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $trunk_segment)))}]
  for {set index 1} {$index < $segments} {incr index} {
    lassign [along $from $to [expr {double($index) / $segments}]] x y
    set net [output_net [clock_buffer ${name}_$index BUFx12_ASAP7_75t_L $x $y $net]]
  }
  return $net
}

# sinks of core_clk
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set lane_pins {}
set gates {}
set interface {0 {} 1 {} 2 {} 3 {}}
set registers {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[regexp {^u_lane([0-3])$} $name -> lane]} {
    dict set lane_pins $lane $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } elseif {[regexp {^u_port([0-3])[./]} $name -> lane]} {
    dict lappend interface $lane $iterm
  } else {
    lappend registers $iterm
  }
}
if {[dict size $lane_pins] != 4} {
  error "cts_setup: core_clk reaches [dict size $lane_pins] partition pins, not 4"
}
puts "cts_setup: core_clk drives 4 partitions, [llength $gates] clock gates,\
 [llength [concat {*}[dict values $interface]]] interface registers and [llength $registers] other sinks"

# The first flops of the command stream and capture-ready inputs hang on
# branches of their own, tuned to arrive stream_lead earlier than the other
# registers. Sign-off counts these inputs from the register nearest the mean
# arrival, with the derates on both whole clock paths and an external
# minimum of -55 ps, so at the mean their hold at FF wants more data delay
# than their setup at SS leaves room for: -5.1 ps of hold at sign-off with
# 94 ps of setup left in the flow's reading (runs/signoff_20.rst). An earlier
# clock gives a ps of hold at FF for about 1.7 ps of setup at SS, a hold
# cell for about 2.8. The lead stays well inside the 50 ps within which
# port registers must sit of the mean arrival.
set stream_lead {slow 30.0 fast 18.0}
# The first flops are found by walking the netlist from the ports through
# standard cells that are not flops.
proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}
}
set stream_first {}
set seen {}
set nets {}
foreach name {cmd_valid cap_ready} {
  lappend nets [[$block findBTerm $name] getNet]
}
foreach bterm [$block getBTerms] {
  if {[regexp {^cmd_data\[\d+\]$} [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[is_flop $inst]} {
      dict set stream_first [$inst getName] 1
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
set stream {}
set others {}
foreach iterm $registers {
  if {[dict exists $stream_first [[$iterm getInst] getName]]} {
    lappend stream $iterm
  } else {
    lappend others $iterm
  }
}
set registers $others
puts "cts_setup: [llength $stream] first flops of the stream inputs on branches of their own"

# trunk
# An H-tree from the port to the four partition pins: the port runs down to
# a centre point above the row of partitions, which feeds a point between
# each pair, which feeds a tap above each pin. Every path has the same
# length and the same cells, so the pins are balanced at every corner.
# Beside each tap, a buffer on the same net feeds the branches of that
# partition. The tap drives the pin alone, because the stage later gives a
# leaf buffer of its own to every sequential pin on a net with buffers, the
# partition's clock pin among them. The root and the centre, which every
# sink shares, are SLVT to shorten the insertion delay.
lassign [midpoint [lindex [$clock_port getBPins] 0]] port_x port_y
set pin_points {}
set pin_y 0
foreach lane {0 1 2 3} {
  set point [midpoint [dict get $lane_pins $lane]]
  lappend pin_points $point
  set pin_y [expr {max($pin_y, [lindex $point 1])}]
}
set trunk_y [expr {$pin_y + round(3.0 * $dbu)}]
set west_x [expr {([lindex $pin_points 0 0] + [lindex $pin_points 1 0]) / 2}]
set east_x [expr {([lindex $pin_points 2 0] + [lindex $pin_points 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

set root [clock_buffer clock_trunk_root BUFx12_ASAP7_75t_SL $port_x [expr {$port_y - round(2.0 * $dbu)}] $root_net]
set net [trunk_run clock_trunk_down [list $port_x $port_y] [list $centre_x $trunk_y] [output_net $root]]
set centre [clock_buffer clock_trunk_centre BUFx12_ASAP7_75t_SL $centre_x $trunk_y $net]
set taps {}
foreach side {west east} side_x [list $west_x $east_x] pair {{0 1} {2 3}} {
  set net [trunk_run clock_trunk_$side [list $centre_x $trunk_y] [list $side_x $trunk_y] [output_net $centre]]
  set junction [clock_buffer clock_trunk_$side BUFx12_ASAP7_75t_L $side_x $trunk_y $net]
  foreach lane $pair {
    set pin_x [lindex $pin_points $lane 0]
    set net [trunk_run clock_trunk_lane$lane [list $side_x $trunk_y] [list $pin_x $trunk_y] [output_net $junction]]
    set tap [clock_buffer clock_tap_lane$lane BUFx12_ASAP7_75t_L $pin_x $trunk_y $net]
    set pin [dict get $lane_pins $lane]
    $pin disconnect
    $pin connect [output_net $tap]
    set branches_x [expr {$pin_x + ($lane % 2 ? -1 : 1) * round(2.0 * $dbu)}]
    dict set taps $lane [clock_buffer clock_branches_lane$lane BUFx12_ASAP7_75t_L $branches_x $trunk_y $net]
  }
}
puts [format "cts_setup: trunk from the port at %.1f %.1f um to taps %.1f um above the pins" \
  [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}] [expr {double($trunk_y - $pin_y) / $dbu}]]

# branches
# Every other sink hangs on a branch from the nearest partition's branch
# buffer: a chain of delay cells, and then a driver at the sinks' centre,
# below which the tree builder grows the leaf tree. A clock gate ends its
# chain itself, so that the chain is tuned to the flops and SRAMs behind it.
# Chain cells and drivers are SLVT, whose delays scale less than LVT ones
# between SS and FF.
proc nearest_lane {iterm} {
  global pin_points
  set x [lindex [midpoint $iterm] 0]
  set best 0
  foreach lane {1 2 3} {
    if {abs([lindex $pin_points $lane 0] - $x) < abs([lindex $pin_points $best 0] - $x)} {
      set best $lane
    }
  }
  return $best
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [midpoint $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the clock pins behind a gate's output, through buffers.
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[gated_sinks [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set branches {}
set leaf_nets {}

# interface and other registers
set regions {0 {} 1 {} 2 {} 3 {}}
foreach iterm $registers {
  dict lappend regions [nearest_lane $iterm] $iterm
}
set stream_regions {0 {} 1 {} 2 {} 3 {}}
foreach iterm $stream {
  dict lappend stream_regions [nearest_lane $iterm] $iterm
}
foreach lane {0 1 2 3} {
  foreach kind {interface registers stream} sinks [list [dict get $interface $lane] [dict get $regions $lane] \
                                                   [dict get $stream_regions $lane]] {
    if {[llength $sinks] == 0} continue
    set name ${kind}_lane$lane
    lassign [centroid $sinks] x y
    set driver [clock_buffer clock_branch_$name BUFx6f_ASAP7_75t_SL $x $y [output_net [dict get $taps $lane]] 0]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect [output_net $driver]
    }
    lappend leaf_nets [[output_net $driver] getName]
    dict set branches $name [dict create lane [dict get [list interface $lane registers all stream stream] $kind] \
      tap [dict get $taps $lane] input [$driver findITerm A] end [list $x $y] cells {} \
      sinks [lmap iterm $sinks {pin_name $iterm}]]
  }
}

# clock gates
foreach iterm $gates {
  set gate [$iterm getInst]
  set lane [nearest_lane $iterm]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [gated_sinks $gated]
  if {[llength $sinks] > 1} {
    lappend leaf_nets [$gated getName]
  }
  set name gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  $iterm disconnect
  $iterm connect [output_net [dict get $taps $lane]]
  dict set branches $name [dict create lane all tap [dict get $taps $lane] input $iterm \
    end [midpoint $iterm] cells {} sinks [lmap sink $sinks {pin_name $sink}]]
}

# Chains mix two delay cells whose delays scale differently between the
# corners: BUFx2, the steep cell, takes about 1.8 times as long at SS as at
# FF, and BUFx24, the flat cell, lightly loaded, about 1.5. A branch's LVT
# leaf tree scales by about 1.8 and the partition's tree by 1.6, so each
# branch takes the number of each that meets its target at both corners.
set steep_cell BUFx2_ASAP7_75t_SL
set flat_cell BUFx24_ASAP7_75t_SL

# Add delay cells at the head of a branch's chain, next to the tap, and
# spread the whole chain evenly from the tap to the branch's end, first
# along the row above the partitions, which no SRAM covers. Cells are
# only ever added: the timer kept pins of removed cells and stopped the
# stage's repair (ORD-2018).
proc extend_chain {name count master} {
  global block branches
  set branch [dict get $branches $name]
  set tap [dict get $branch tap]
  set cells [dict get $branch cells]
  for {set index 0} {$index < $count} {incr index} {
    set head [expr {[llength $cells] ? [[lindex $cells 0] findITerm A] : [dict get $branch input]}]
    lassign [midpoint $tap] x y
    set cell [clock_buffer clock_delay_${name}_[expr {[llength $cells] + 1}] $master $x $y [output_net $tap]]
    $head disconnect
    $head connect [output_net $cell]
    set cells [linsert $cells 0 $cell]
  }
  set start [midpoint $tap]
  set end [dict get $branch end]
  set length [llength $cells]
  for {set index 0} {$index < $length} {incr index} {
    lassign [along $start $end [expr {double($index + 1) / ($length + 1)}] horizontal] x y
    [lindex $cells $index] setLocation [expr {round($x)}] [expr {round($y)}]
  }
  dict set branches $name cells $cells
}

# Give each clock gate a delay cell of its own.
dict for {name branch} $branches {
  if {[string match gate_* $name]} {
    extend_chain $name 1 $steep_cell
  }
}
puts "cts_setup: [dict size $branches] branches, leaf trees on [llength $leaf_nets] nets"

# leaf trees
# The options are the stage's own. The stage's later call then finds every
# net below the port driven by a clock buffer and leaves it. Keep the leaf
# trees LVT: that call takes only its own LVT buffers for clock buffers, and
# grows a second tree below every SLVT leaf buffer.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -clk_nets $leaf_nets

# Clear what the tree builder keeps from this call. Its wire unit and
# characterization limits would otherwise stop the stage's own call in
# characterization (CTS-0065), and its net list would hold for that call.
cts::set_wire_segment_distance_unit 0
cts::set_max_char_cap 0
cts::set_max_char_slew 0
cts::set_clock_nets {}


# Return the mean late arrival of the rising clock at pins at each corner,
# in ps.
proc arrival {pins} {
  sta::find_timing_cmd 0
  set total {slow 0.0 fast 0.0}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "cts_setup: no pin $name"
    }
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        dict set found $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    foreach corner {slow fast} {
      if {![dict exists $found $corner]} {
        error "cts_setup: no clock arrival at $name at $corner"
      }
      dict set total $corner [expr {[dict get $total $corner] + [dict get $found $corner]}]
    }
  }
  dict map {corner sum} $total {expr {$sum / [llength $pins]}}
}

# Return each branch's targets: the partition's port registers for
# interface registers, the mean of the four partitions' registers for every
# other sink, and that mean less stream_lead for the stream inputs' first
# flops.
proc targets {} {
  global partition_registers partition_ports stream_lead
  set targets {}
  set total {slow 0.0 fast 0.0}
  foreach lane {0 1 2 3} {
    set pin [arrival [list u_lane$lane/core_clk]]
    dict set targets $lane [dict map {corner time} $pin {expr {$time + [dict get $partition_ports $corner]}}]
    dict for {corner time} $pin {
      dict set total $corner [expr {[dict get $total $corner] + ($time + [dict get $partition_registers $corner]) / 4}]
    }
  }
  dict set targets all $total
  dict set targets stream [dict map {corner time} $total {expr {$time - [dict get $stream_lead $corner]}}]
  return $targets
}

# Return each branch's remaining delay at SS and FF, its target less the
# mean arrival at its sinks. Every branch is measured before any change,
# so that the timer updates once.
proc branch_errors {} {
  global branches
  set targets [targets]
  set errors {}
  dict for {name branch} $branches {
    set sinks [arrival [dict get $branch sinks]]
    set target [dict get $targets [dict get $branch lane]]
    dict set errors $name [list [expr {[dict get $target slow] - [dict get $sinks slow]}] \
      [expr {[dict get $target fast] - [dict get $sinks fast]}]]
  }
  return $errors
}

# Return the mean delay of each kind of delay cell at SS and FF, measured
# on the chains, or its Liberty delay at a light load until three are
# placed.
proc cell_delays {} {
  global branches steep_cell flat_cell
  set sums [dict create $steep_cell {0.0 0.0 0} $flat_cell {0.0 0.0 0}]
  dict for {name branch} $branches {
    foreach cell [dict get $branch cells] {
      set master [[$cell getMaster] getName]
      if {![dict exists $sums $master]} continue
      set input [arrival [list [$cell getName]/A]]
      set output [arrival [list [$cell getName]/Y]]
      lassign [dict get $sums $master] slow fast count
      dict set sums $master [list [expr {$slow + [dict get $output slow] - [dict get $input slow]}] \
        [expr {$fast + [dict get $output fast] - [dict get $input fast]}] [incr count]]
    }
  }
  set delays [dict create $steep_cell {30.0 16.0} $flat_cell {45.0 28.0}]
  dict for {master sum} $sums {
    lassign $sum slow fast count
    if {$count >= 3} {
      dict set delays $master [list [expr {$slow / $count}] [expr {$fast / $count}]]
    }
  }
  return $delays
}

# tune the chains
# Each round adds to every chain the cells of each kind that its remaining
# delay at both corners needs, until none is short. Where no mix meets
# both, the one kind that best meets their mean is added. A long way off,
# a round goes only part of the way, because a chain can not be shortened.
# Close to the target, a round takes the whole numbers of cells that leave
# the smallest error at the worse corner.
for {set round 1} {$round <= 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set delays [cell_delays]
  lassign [dict get $delays $steep_cell] steep_slow steep_fast
  lassign [dict get $delays $flat_cell] flat_slow flat_fast
  puts [format "cts_setup: delay cells %.1f and %.1f ps (%s), %.1f and %.1f ps (%s) at SS and FF" \
    $steep_slow $steep_fast $steep_cell $flat_slow $flat_fast $flat_cell]
  set determinant [expr {$steep_slow * $flat_fast - $steep_fast * $flat_slow}]
  if {$determinant <= 0.0} {
    error "cts_setup: $steep_cell and $flat_cell scale alike between the corners"
  }
  set changed 0
  dict for {name errors} [branch_errors] {
    lassign $errors error_slow error_fast
    set mean [expr {($error_slow + $error_fast) / 2}]
    set steep_count [expr {($error_slow * $flat_fast - $error_fast * $flat_slow) / $determinant}]
    set flat_count [expr {($steep_slow * $error_fast - $steep_fast * $error_slow) / $determinant}]
    if {$steep_count < 0} {
      set steep_count 0.0
      set flat_count [expr {2 * $mean / ($flat_slow + $flat_fast)}]
    } elseif {$flat_count < 0} {
      set flat_count 0.0
      set steep_count [expr {2 * $mean / ($steep_slow + $steep_fast)}]
    }
    if {$mean > $steep_slow + $steep_fast} {
      set counts [list [expr {int(0.85 * $steep_count)}] [expr {int(0.85 * $flat_count)}]]
    } else {
      set counts {0 0}
      set best [expr {max(abs($error_slow), abs($error_fast))}]
      foreach steep_try [list [expr {int($steep_count)}] [expr {int($steep_count) + 1}]] {
        foreach flat_try [list [expr {int($flat_count)}] [expr {int($flat_count) + 1}]] {
          set left [expr {max(abs($error_slow - $steep_try * $steep_slow - $flat_try * $flat_slow),
                              abs($error_fast - $steep_try * $steep_fast - $flat_try * $flat_fast))}]
          if {$left < $best - 1.0} {
            set best $left
            set counts [list $steep_try $flat_try]
          }
        }
      }
    }
    foreach master [list $steep_cell $flat_cell] count $counts {
      if {$count > 0} {
        extend_chain $name $count $master
      }
    }
    if {[tcl::mathop::+ {*}$counts] > 0} {
      incr changed
    }
  }
  puts "cts_setup: tuning round $round lengthened $changed chains"
  if {$changed == 0} break
}

# Trim each branch by swapping its delay cells for other buffers, one swap
# a branch in each round, to bring the larger of its SS and FF errors to
# within 3 ps. Whether a swap makes a chain faster or slower depends on the
# wire that its cell drives, so a swap that does not bring the branch
# closer is undone, and its buffer is not tried again on that branch. The
# swaps start at the end of the chain, because the first cells share the
# branch buffer's net with the other branches of the partition.
set trim_cells [dict create \
  $steep_cell {BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  $flat_cell {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}]
detailed_placement
estimate_parasitics -placement
set trials {}
set failed {}
set rounds 16
for {set round 1} {$round <= $rounds} {incr round} {
  set swapped 0
  dict for {name errors} [branch_errors] {
    set error [tcl::mathfunc::max {*}[lmap value $errors {expr {abs($value)}}]]
    if {[dict exists $trials $name]} {
      lassign [dict get $trials $name] cell master before
      dict unset trials $name
      if {$error >= $before} {
        dict lappend failed $name [[$cell getMaster] getName]
        $cell swapMaster [$db findMaster $master]
        set error $before
      }
    }
    if {$error <= 3.0 || $round == $rounds} continue
    set tried [expr {[dict exists $failed $name] ? [dict get $failed $name] : {}}]
    set choice {}
    foreach cell [lreverse [dict get $branches $name cells]] {
      set master [[$cell getMaster] getName]
      if {![dict exists $trim_cells $master]} continue
      foreach other [dict get $trim_cells $master] {
        if {$other ni $tried} {
          set choice [list $cell $master $other]
          break
        }
      }
      if {[llength $choice]} break
    }
    if {[llength $choice] == 0} continue
    lassign $choice cell master other
    $cell swapMaster [$db findMaster $other]
    dict set trials $name [list $cell $master $error]
    incr swapped
  }
  puts "cts_setup: trimming round $round swapped $swapped cells"
  if {$swapped == 0} break
}

# report the built structure
global_connect
detailed_placement
estimate_parasitics -placement
set targets [targets]
foreach lane {0 1 2 3} {
  set pin [arrival [list u_lane$lane/core_clk]]
  puts [format "cts_setup: u_lane%d pin %.1f ps at SS and %.1f ps at FF, its port registers about %.1f and %.1f ps" \
    $lane [dict get $pin slow] [dict get $pin fast] {*}[dict values [dict get $targets $lane]]]
}
dict for {name branch} $branches {
  set sinks [arrival [dict get $branch sinks]]
  set target [dict get $targets [dict get $branch lane]]
  puts [format "cts_setup: %-40s %4d sinks %3d delay cells, %.1f ps at SS (target %.1f), %.1f ps at FF (target %.1f)" \
    $name [llength [dict get $branch sinks]] [llength [dict get $branch cells]] \
    [dict get $sinks slow] [dict get $target slow] [dict get $sinks fast] [dict get $target fast]]
}
