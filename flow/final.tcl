# Extraction, netlist, DEF and timing at both corners

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
# The top's change stage hands on its own database.
if {[info exists ::env(ROUTED_DB)]} {
  read_db $build/$::env(ROUTED_DB)
} else {
  read_db $build/route.odb
}
set corners {slow fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8

# Leave cells without signal pins (taps, fillers, decaps) out of the netlists.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}

# database, netlist and DEF for the GDS
write_db $build/final.odb
write_verilog $build/final.v -remove_cells $physical_only
write_verilog -include_pwr_gnd $build/final_pg.v -remove_cells $physical_only
write_def $build/final.def

# extract with the cuts' resistance, one SPEF per corner
# ASAP7 has a single set of extraction rules, so both corners get the same
# parasitics. The database above keeps the technology's cuts as read.
source flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# report
set report $build/final.rpt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
report_design_area >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_checks -path_delay min -digits 1 >> $report
puts [read [open $report]]
