# Broken scan chain on the routed partition

# Disconnect the output of the first hold delay cell (HB) that a scan chain
# passes through, so that the chain stops there. The floorplan check, which
# follows chains through BUF and HB cells, must fail on this database.
read_db build/cdr_lane/final.odb
set block [ord::get_db_block]

set broken ""
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} { continue }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} { continue }
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set broken $inst
      break
    }
  }
  if {$broken ne ""} { break }
}
if {$broken eq ""} {
  puts "chain_broken: no HB cell drives a scan input"
  exit 1
}
puts "chain_broken: disconnecting [$broken getName]/Y"
[$broken findITerm Y] disconnect
write_db build/cdr_lane/chain_broken.odb
