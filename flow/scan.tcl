# Scan flop swap and chain stitching

# The kit's scan_replace does not work on ASAP7, so every DFFHQNx* is swapped
# for its SDFHx* twin here, with SE on scan_en. SI is tied to the flop's own
# QN, which keeps every pin driven and timed, until placement stitches the
# chains by location with stitch_chains below.

# Return the clock port that reaches a clock net through clock gates.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set gate_clock [[$iterm getInst] findITerm CLK]
      return [clock_root [$gate_clock getNet]]
    }
  }
  return ""
}

# Stitch the placed scan flops of each clock into its chains.
proc stitch_chains {block level} {

  # The chains of each clock: scan_in and scan_out bits, by level.
  if {$level eq "cdr_lane"} {
    set chains {core_clk {0 1 2 3} lane_clk {4}}
  } else {
    set chains {core_clk {20 21 22 23}}
  }

  # collect the placed scan flops of each clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $root]} {
      error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $x $y $inst]
  }

  dict for {clock bits} $chains {
    # Cut the clock's flops into vertical strips, one per chain, and walk
    # each strip up and down its rows, so that neighbours in a chain sit
    # close together.
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set per_chain [expr {int(ceil(double([llength $members]) / [llength $bits]))}]
    set first 0
    foreach bit $bits {
      set strip [lrange $members $first [expr {$first + $per_chain - 1}]]
      incr first $per_chain
      set rows [dict create]
      foreach member $strip {
        dict lappend rows [lindex $member 1] $member
      }
      set order {}
      set upward 1
      foreach y [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $y]]
        if {!$upward} {
          set row [lreverse $row]
        }
        set upward [expr {!$upward}]
        lappend order {*}[lmap member $row {lindex $member 2}]
      }

      # End no chain on a synchronizer's first stage, since its output must
      # feed nothing but the second stage.
      for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![string match *stage1* [[lindex $order $index] getName]]} break
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
      set scan_in [[$block findBTerm "scan_in\[$bit\]"] getNet]
      [[lindex $order 0] findITerm SI] connect $scan_in
      foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        [$next findITerm SI] connect [[$previous findITerm QN] getNet]
      }

      # The RTL ties scan_out low through an output buffer. Move that
      # buffer's input to the last QN, so the port still leaves through a buffer.
      set scan_out [[$block findBTerm "scan_out\[$bit\]"] getNet]
      set buffer ""
      foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$bit\] does not leave through a buffer"
      }
      set buffer_input [$buffer findITerm A]
      set tied [$buffer_input getNet]
      $buffer_input connect [[[lindex $order end] findITerm QN] getNet]

      # Remove the tie cell once it drives nothing else.
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
      }
      puts "scan: chain $bit on $clock has [llength $order] flops"
    }
  }

  # Record the chains for the floorplan check.
  odb::dbStringProperty_create $block flow_scan_chains [dict keys $chains]
}

# Placement reads the procedures alone.
if {[info exists scan_procedures_only]} {
  return
}

set build $::env(BUILD_DIR)
set db [ord::get_db]
read_db $build/pdn.odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# swap each flop, keeping its name, place and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "${name}_scan"]
    [$scan_flop findITerm QN] connect $qn
  }
  [$scan_flop findITerm SI] connect $qn
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Stop on a plain flop that has no scan twin.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
}

global_connect
write_db $build/scan.odb
