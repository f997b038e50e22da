# Trim pass overdone

# Take out every hold buffer that the trim pass changed or kept on a changed
# endpoint's path, joining its load to the net that feeds it, so that the
# lane word loses its hold delay. The trim check must fail on this database.
read_db build/cdr_lane/trim/eco.odb
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  if {[llength [$in_net getBTerms]] > 0 || [llength [$out_net getBTerms]] > 0} continue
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
  incr removed
}
if {$removed == 0} {
  puts "trim_overdone: no hold buffer found"
  exit 1
}
puts "trim_overdone: $removed hold buffers taken out"
write_db build/cdr_lane/trim/overdone.odb
