# Final checkpoint and timing

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set final_dir $::env(OUT)

# Check the rows and the routes
check_placement -verbose
drt::check_drc -output_file $::env(OUT)/reports/final_drc.rpt
set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "final: $violations routing violations"

# Count signal nets without wires and supply pins without a net
set unrouted 0
set unconnected 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "final: $unrouted unrouted nets"
puts "final: $unconnected unconnected supply pins"

# Write the layout and the netlist before extraction, which drops the router's patches
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# Count the hold buffers, and those in the chains into macro inputs
set block [ord::get_db_block]
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set macro_hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr macro_hold_buffers
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}
puts "final: $hold_buffers hold buffers, $macro_hold_buffers of them on macro inputs"

# Extract and time each corner on its own parasitics
# Where a level's settings ask for the open extraction, its parasitics become the level's own.
if {[info exists final_open_extraction] && $final_open_extraction} {
  source $flow_dir/open_rc.tcl
  read_open_extraction $::env(OUT)/reports/open_extraction
  file copy -force $::env(OUT)/reports/open_extraction.spef $final_dir/$design.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $final_dir/$design.spef
  foreach session_corner $session_corners {
    read_spef -corner $session_corner $final_dir/$design.spef
  }
}
set report $::env(OUT)/reports/final_timing.txt
report_clock_latency > $report
report_clock_skew >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_design_area
puts [format "final: setup worst slack %.1f ps, tns %.1f ps; hold worst slack %.1f ps, tns %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
