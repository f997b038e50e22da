# Detailed route of a change pass

# On the routed partition of 19b4a09 and later, every detailed route of a
# change pass stopped with DRT-1231 on the scan enable pin of one unchanged
# flop, even with no cell changed, while the same route with that pin's net
# torn up beforehand went through. A route started again in the same
# session after the error diverged, so the pass instead adds the pin's net
# to a list and stops, and the Makefile runs the pass again, which tears up
# every net on the list before it routes.
proc route_changes {drc_report torn_list} {
  set block [ord::get_db_block]

  # tear up the nets listed by earlier attempts
  if {[file exists $torn_list]} {
    set stream [open $torn_list]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_changes: no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "route_changes: net $name torn up"
    }
    global_route -end_incremental
  }

  # route, and on a pin without an access point list its net and stop
  set log [file rootname $drc_report]_route.log
  if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1]}]} {
    return
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error "route_changes: detailed route failed, see $log"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "route_changes: no instance $inst_name"
  }
  set name [[[$inst findITerm $pin_name] getNet] getName]
  set stream [open $torn_list a]
  puts $stream $name
  close $stream
  error "route_changes: torn up next time: net $name of $inst_name/$pin_name"
}
