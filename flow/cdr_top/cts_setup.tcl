# Clock trunk and branches of the top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return a partition's own core_clk insertion at a corner, in ps: the middle
# of the clock tree paths in its timing view, or the figure given when the
# view comes from a partition without its tree.
proc partition_insertion {corner fallback} {
  set path build/cdr_lane/views/cdr_lane_$corner.lib
  if {![file readable $path]} {
    puts "cts_setup: no view $path, partition insertion at $corner taken as $fallback ps"
    return $fallback
  }
  set file [open $path]
  set text [read $file]
  close $file
  set scale [expr {[regexp {time_unit\s*:\s*"?1ns} $text] ? 1000.0 : 1.0}]
  set values {}
  if {[regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text found]} {
    set group [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*pin\s*\(} $group next]} {
      set group [string range $group 0 [lindex $next 0]]
    }
    foreach kind {min max} {
      if {[regexp -indices "timing_type\\s*:\\s*\"?${kind}_clock_tree_path" $group at]
          && [regexp {values\s*\(\s*"\s*([-+0-9.eE]+)} \
                [string range $group [lindex $at 1] end] -> value]} {
        lappend values [expr {$value * $scale}]
      }
    }
  }
  # A placed partition's view gives its earliest register at 0 ps.
  if {[llength $values] != 2 || [lindex $values 0] <= 0.0} {
    puts "cts_setup: $path gives no built core_clk tree, partition insertion at $corner taken as $fallback ps"
    return $fallback
  }
  set insertion [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  puts [format "cts_setup: partition insertion at %s %.1f ps (tree paths %.1f to %.1f ps in %s)" \
    $corner $insertion {*}$values $path]
  return $insertion
}

# The figures that stand in are from the routed partition's sign-off: a
# mean arrival of 314.3 ps at SS, and 60% of it at FF, the ratio that its
# lane clock tree showed between the corners.
set insertion_slow [partition_insertion slow 314.3]
set insertion_fast [partition_insertion fast 188.6]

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
# partition's clock pin among them.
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

set root [clock_buffer clock_trunk_root BUFx12_ASAP7_75t_L $port_x [expr {$port_y - round(2.0 * $dbu)}] $root_net]
set net [trunk_run clock_trunk_down [list $port_x $port_y] [list $centre_x $trunk_y] [output_net $root]]
set centre [clock_buffer clock_trunk_centre BUFx12_ASAP7_75t_L $centre_x $trunk_y $net]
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
    set driver [clock_buffer clock_branch_$name BUFx6f_ASAP7_75t_L $x $y [output_net [dict get $taps $lane]] 0]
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

# Add delay cells at the head of a branch's chain, next to the tap, and
# spread the whole chain evenly from the tap to the branch's end, first
# along the row above the partitions, which no SRAM covers. Cells are
# only ever added: the timer kept pins of removed cells and stopped the
# stage's repair (ORD-2018).
set delay_cell BUFx2_ASAP7_75t_L
proc extend_chain {name count} {
  global block branches delay_cell
  set branch [dict get $branches $name]
  set tap [dict get $branch tap]
  set cells [dict get $branch cells]
  for {set index 0} {$index < $count} {incr index} {
    set head [expr {[llength $cells] ? [[lindex $cells 0] findITerm A] : [dict get $branch input]}]
    lassign [midpoint $tap] x y
    set cell [clock_buffer clock_delay_${name}_[expr {[llength $cells] + 1}] $delay_cell $x $y [output_net $tap]]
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
    extend_chain $name 1
  }
}
puts "cts_setup: [dict size $branches] branches, leaf trees on [llength $leaf_nets] nets"

# leaf trees
# The options are the stage's own. The stage's later call then finds every
# net below the port driven by a clock buffer and leaves it.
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

# Return each branch's targets: the partition's register arrival for
# interface registers, the mean of the four for every other sink, and that
# mean less stream_lead for the stream inputs' first flops.
proc targets {} {
  global insertion_slow insertion_fast stream_lead
  set targets {}
  set total {slow 0.0 fast 0.0}
  foreach lane {0 1 2 3} {
    set pin [arrival [list u_lane$lane/core_clk]]
    set registers [dict create slow [expr {[dict get $pin slow] + $insertion_slow}] \
      fast [expr {[dict get $pin fast] + $insertion_fast}]]
    dict set targets $lane $registers
    dict for {corner time} $registers {
      dict set total $corner [expr {[dict get $total $corner] + $time / 4}]
    }
  }
  dict set targets all $total
  dict set targets stream [dict map {corner time} $total {expr {$time - [dict get $stream_lead $corner]}}]
  return $targets
}

# Return each branch's remaining delay, its target less the mean arrival
# at its sinks, and the delay of one of its delay cells, both as the mean
# of SS and FF. The delay cells scale less between the corners than the
# partition's tree, so a branch matched at one corner alone misses the
# other by some 20 ps. Every branch is measured before any change, so that
# the timer updates once.
proc branch_errors {} {
  global branches
  set targets [targets]
  set errors {}
  dict for {name branch} $branches {
    set sinks [arrival [dict get $branch sinks]]
    set target [dict get $targets [dict get $branch lane]]
    set error [expr {([dict get $target slow] - [dict get $sinks slow]
                      + [dict get $target fast] - [dict get $sinks fast]) / 2}]
    set cells [dict get $branch cells]
    set step 20.0
    if {[llength $cells] > 0} {
      set head [arrival [list [[lindex $cells 0] getName]/A]]
      set tail [arrival [list [pin_name [dict get $branch input]]]]
      set step [expr {max(4.0, ([dict get $tail slow] - [dict get $head slow]
                                + [dict get $tail fast] - [dict get $head fast]) / 2 / [llength $cells])}]
    }
    dict set errors $name [list $error $step]
  }
  return $errors
}

# tune the chains
# Each round lengthens every chain by the cells that its remaining delay
# needs at the measured delay of its own cells, until none is short. A
# long way off, a round goes only part of the way, because a chain can not
# be shortened.
for {set round 1} {$round <= 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set changed 0
  dict for {name measured} [branch_errors] {
    lassign $measured error step
    set added [expr {$error > 2 * $step ? int(0.85 * $error / $step) : int(round($error / $step))}]
    if {$added > 0} {
      extend_chain $name $added
      incr changed
    }
  }
  puts "cts_setup: tuning round $round lengthened $changed chains"
  if {$changed == 0} break
}

# Trim each branch to within 2 ps by swapping its delay cells for other
# buffers, one swap a branch in each round. Whether a swap makes a chain
# faster or slower depends on the wire that its cell drives, so a swap that
# does not bring the branch closer is undone, and its buffer is not tried
# again on that branch.
detailed_placement
estimate_parasitics -placement
set trials {}
set failed {}
for {set round 1} {$round <= 12} {incr round} {
  set swapped 0
  dict for {name measured} [branch_errors] {
    set error [lindex $measured 0]
    if {[dict exists $trials $name]} {
      lassign [dict get $trials $name] cell before
      dict unset trials $name
      if {abs($error) >= abs($before)} {
        dict lappend failed $name [[$cell getMaster] getName]
        $cell swapMaster [$db findMaster $delay_cell]
        set error $before
      }
    }
    if {abs($error) <= 2.0} continue
    set tried [expr {[dict exists $failed $name] ? [dict get $failed $name] : {}}]
    set masters [lmap master {BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      if {$master in $tried} continue
      set master
    }]
    set cells [lmap cell [dict get $branches $name cells] {
      if {[[$cell getMaster] getName] ne $delay_cell} continue
      set cell
    }]
    if {[llength $masters] == 0 || [llength $cells] == 0} continue
    set cell [lindex $cells 0]
    $cell swapMaster [$db findMaster [lindex $masters 0]]
    dict set trials $name [list $cell $error]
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
  puts [format "cts_setup: u_lane%d pin %.1f ps at SS and %.1f ps at FF, its registers about %.1f and %.1f ps" \
    $lane [dict get $pin slow] [dict get $pin fast] {*}[dict values [dict get $targets $lane]]]
}
dict for {name branch} $branches {
  set sinks [arrival [dict get $branch sinks]]
  set target [dict get $targets [dict get $branch lane]]
  puts [format "cts_setup: %-40s %4d sinks %3d delay cells, %.1f ps at SS (target %.1f), %.1f ps at FF (target %.1f)" \
    $name [llength [dict get $branch sinks]] [llength [dict get $branch cells]] \
    [dict get $sinks slow] [dict get $target slow] [dict get $sinks fast] [dict get $target fast]]
}
