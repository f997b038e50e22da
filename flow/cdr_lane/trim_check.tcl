# Check of the hold trim pass

# The trim pass costs a removed buffer by its own delay and an allowance, so
# its result is judged here on the trimmed layout extracted again, one corner
# a session: setup at SS and hold at the corner over the whole partition, the
# repair's margin on every path that the pass changed, and the router's and
# antenna checker's last counts in the pass's log. Any miss stops the stage.
set build $::env(BUILD_DIR)
set corner $::env(CHECK_CORNER)
set trim_log $::env(TRIM_LOG)
set endpoint_list $::env(TRIM_ENDPOINTS)
read_db $build/route.odb
set corners [list $corner]
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/cdr_lane_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
read_spef $build/route.spef

# floors, in ps
# The hold repair aims at 12 ps on the paths that it delays, and the pass
# must leave at least that on every path that it changes.
set changed_hold_floor 12.0

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "trim_check: pass: $text"
  } else {
    puts "trim_check: FAIL: $text"
    incr failures
  }
}

# worst slack of the checks that a report names, from its JSON
package require json
proc worst_slack {args} {
  global build
  set file $build/trim_check_path.json
  report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "\{" $text]
  if {$start < 0} {
    error "trim_check: no report for $args"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {[llength $checks] == 0} {
    error "trim_check: no path for $args"
  }
  set worst [expr {[dict get [lindex $checks 0] slack] * 1e12}]
  foreach check $checks {
    set worst [expr {min($worst, [dict get $check slack] * 1e12)}]
  }
  return $worst
}

# whole partition
if {$corner eq "slow"} {
  set setup [worst_slack -path_delay max]
  verdict [expr {$setup >= 0.0}] [format "setup at SS %.1f ps, floor 0" $setup]
}
set hold [worst_slack -path_delay min]
verdict [expr {$hold >= 0.0}] [format "hold at %s %.1f ps, floor 0" $corner $hold]

# every endpoint of a removed or resized buffer's path
set stream [open $endpoint_list]
set endpoints {}
foreach line [split [read $stream] "\n"] {
  set space [string first " " $line]
  if {$space > 0} {
    lappend endpoints [string range $line [expr {$space + 1}] end]
  }
}
close $stream
set endpoints [lsort -unique $endpoints]
if {[llength $endpoints] == 0} {
  error "trim_check: the pass listed no changed endpoint"
}
set worst_changed ""
set worst_endpoint ""
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  if {[llength $pins] != 1} {
    error "trim_check: endpoint $endpoint not found"
  }
  set slack [worst_slack -path_delay min -to $pins]
  if {$worst_changed eq "" || $slack < $worst_changed} {
    set worst_changed $slack
    set worst_endpoint $endpoint
  }
}
verdict [expr {$worst_changed >= $changed_hold_floor}] [format \
  "hold at %s on %d changed endpoints %.1f ps (%s), floor %.1f" \
  $corner [llength $endpoints] $worst_changed $worst_endpoint $changed_hold_floor]

# the router's and antenna checker's last counts in the pass's log
proc last_count {pattern} {
  global trim_log
  set stream [open $trim_log]
  set count ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp $pattern $line -> found]} {
      set count $found
    }
  }
  close $stream
  if {$count eq ""} {
    error "trim_check: no line '$pattern' in $trim_log"
  }
  return $count
}
set violations [last_count {DRT-0199\]\s+Number of violations = (\d+)}]
verdict [expr {$violations == 0}] "routing violations $violations"
set antenna_pins [last_count {ANT-0001\] Found (\d+) pin violations}]
verdict [expr {$antenna_pins == 0}] "antenna pin violations $antenna_pins"

if {$failures > 0} {
  error "trim_check: $failures checks failed at $corner"
}
puts "trim_check: every check passed at $corner"
