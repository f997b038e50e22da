# The top's own edits in the change on the routed top

# One tie cell beside each load. At the top one TIELO net ran 24 loads
# across the die, SRAM data bits and crossbar registers, and its slew
# reached 1.33 ns on the first routed top (the limit is 0.32 ns).
proc level_edits {} {
  set block [ord::get_db_block]
  foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name]} continue
    set name
  }]] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 1.0 [get_lib_pins */$master/$port]
  }
}
