# Chain end pass on the routed top

# The scan stage's stitcher ends no chain on a flop whose name holds
# "stage1" (flow/scan.tcl). In the top's netlist the core reset
# synchronizer's first stage takes the name of its early_rst_n output
# (u_core_reset.early_rst_n$_DFF_P_), so the stitcher did not know it, and
# chain 20 ended on it: its output then fed scan_out[20] besides the second
# stage, which sign-off's crossings check fails (a synchronizer's first
# stage must feed its second stage and nothing else but scan inputs).
#
# This pass finds each chain's last flop from its scan_out buffer, and where
# that flop is a synchronizer's first stage S, swaps it with the flop P ahead
# of it in the chain: ... -> P -> S -> scan_out becomes
# ... -> S -> P -> scan_out. Three nets change their loads and no cell is
# added or moved; only those nets are routed again. On a layout whose chains
# already end elsewhere the pass changes nothing and writes the database as
# it was read.

set build $::env(BUILD_DIR)
read_db $build/route.odb
set block [ord::get_db_block]

# A synchronizer's first stage, by the names that its register takes:
# stage1 in reset_sync and sync_2ff, or the output that reset_sync takes
# from it.
proc first_stage {inst} {
  set name [$inst getName]
  expr {[string match *stage1* $name] || [string match *early_rst_n* $name]}
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Trace a chain back from an input pin, through buffers (repair may have
# put buffers on a scan net), to the scan flop whose QN reaches it, or to
# the partition whose chain it is. Returns that cell and the input pin on
# its own output net along the way.
proc trace_back {pin} {
  while 1 {
    set net [$pin getNet]
    set inst [driver $net]
    if {$inst eq "NULL"} {
      error "scan_end: net [$net getName] has no driving cell"
    }
    if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      return [list $inst $pin]
    }
    if {![is_buffer $inst]} {
      error "scan_end: net [$net getName] is driven by [$inst getName], neither a scan flop nor a buffer"
    }
    set pin [$inst findITerm A]
  }
}

# Each chain's output buffer drives scan_out[bit]; the path into it starts
# at the last flop's QN.
set changed_nets {}
if {[odb::dbStringProperty_find $block flow_scan_chains] eq "NULL"} {
  error "scan_end: the database records no scan chains"
}
set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend bits $bit
  }
}
if {[llength $bits] == 0} {
  error "scan_end: no scan_out port"
}

proc chain_end {bit} {
  set block [ord::get_db_block]
  set out_buffer [driver [[$block findBTerm "scan_out\[$bit\]"] getNet]]
  if {$out_buffer eq "NULL" || ![is_buffer $out_buffer]} {
    error "scan_end: scan_out\[$bit\] does not leave through a buffer"
  }
  trace_back [$out_buffer findITerm A]
}

foreach bit [lsort -integer $bits] {
  lassign [chain_end $bit] last port_pin
  if {[[$last getMaster] isBlock]} {
    puts "scan_end: chain $bit leaves [$last getName]"
    continue
  }
  if {![first_stage $last]} {
    puts "scan_end: chain $bit ends on [$last getName]"
    continue
  }
  # P is the flop ahead of S. The port's path (its first pin on S's QN net)
  # moves to the net that carried P's bits to S, S takes P's place, and P
  # takes its scan input from S's QN net.
  set last_si [$last findITerm SI]
  lassign [trace_back $last_si] ahead
  if {[[$ahead getMaster] isBlock] || [first_stage $ahead]} {
    error "scan_end: chain $bit ends on two first stages, [$ahead getName] and [$last getName]"
  }
  set ahead_si [$ahead findITerm SI]
  set into_ahead [$ahead_si getNet]
  set ahead_to_last [$last_si getNet]
  set last_out [$port_pin getNet]
  $last_si connect $into_ahead
  $ahead_si connect $last_out
  $port_pin connect $ahead_to_last
  lappend changed_nets $into_ahead $ahead_to_last $last_out
  puts "scan_end: chain $bit ended on the first stage [$last getName]; it now ends on [$ahead getName]"
}

# Every chain must now end on a flop that is not a first stage.
foreach bit [lsort -integer $bits] {
  lassign [chain_end $bit] last
  if {[first_stage $last]} {
    error "scan_end: chain $bit still ends on [$last getName]"
  }
}

if {[llength $changed_nets] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "scan_end: [llength [lsort -unique $changed_nets]] nets to route again"
  global_route -end_incremental
  source flow/route_changes.tcl
  route_changes $build/scan_end_drc.rpt $build/scan_end_torn_nets.txt
  check_antennas -report_file $build/scan_end_antennas.rpt
  if {![design_is_routed]} {
    error "scan_end: the design has unrouted nets"
  }
}
write_db $build/eco.odb
