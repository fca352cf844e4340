# Flat timing of the chip

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

set corner [setting FLAT_CORNER]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [setting THREADS 4]
puts "flat timing: corner $corner"

# Read the cells and macros of the session's corner
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach lib [setting FLAT_MACRO_LIBS] {
  read_liberty [string map [list %CORNER% $corner] $lib]
}

# Link the top over the head's own netlist
# No LEF is read, so the heads are linked from their Verilog and every head instance holds the
# routed head's cells, which the timer needs for the head's parasitics.
read_verilog [setting FLAT_HEAD_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design -hier miyakodori_pg

# Read the parasitics of each head and of the top
set heads [get_cells -filter "ref_name == pg_head" *]
if {[llength $heads] == 0} {
  error "flat timing: no pg_head instance in the top"
}
foreach head $heads {
  set name [get_full_name $head]
  puts "flat timing: parasitics of $name"
  read_spef -path $name [setting FLAT_HEAD_SPEF]
}
set top_spef [setting FLAT_TOP_SPEF none]
if {$top_spef ne "none"} {
  puts "flat timing: parasitics of the top from $top_spef"
  read_spef $top_spef
} else {
  puts "flat timing: the top's nets have no parasitics"
}

# Constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc [setting FLAT_SDC]

# Restate the scan segments' exception through the heads' scan inputs
# The top's constraints end it at the heads' scan_in pins, which are leaf pins of the hardened
# heads there and hierarchical pins here, where the paths run on to the first flop of each chain.
proc cut_scan_segments {} {
  set scan_inputs [get_pins -quiet -hierarchical u_head_*/scan_in*]
  if {[llength $scan_inputs] > 0} {
    set_false_path -through $scan_inputs
  }
}
cut_scan_segments

# Propagate the clocks through every tree that is built
# A placed top has no tree of its own, and its clock ports would drive every sink of the chip
# unbuffered. Each head's tree then gets a clock of its own at its root, with the core clock's
# period and uncertainty, and the top's registers keep the ideal core clock. The root's slew is
# assigned (20 ps by default, as from a buffered tree), because the calculated one is that of the
# unbuffered port net.
if {[setting FLAT_TREES all] eq "all"} {
  set_propagated_clock [all_clocks]

  # Read the constraints again, so that the port budgets count from the built trees' mean arrival
  set ::clock_tree_built 1
  read_sdc [setting FLAT_SDC]
  cut_scan_segments
  set_propagated_clock [all_clocks]
} else {
  set core_clock [get_clocks core_clk]
  set period [get_property $core_clock period]

  # Take the SDC's setup uncertainty of the mode, and its hold uncertainty of 8 ps
  set setup_uncertainty $::core_setup_uncertainty
  set hold_uncertainty 8.0
  set root_slew [setting FLAT_ROOT_SLEW 20.0]
  set head_clocks {}
  foreach head $heads {
    set name [get_full_name $head]
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $name/core_clk]] {
      if {![get_property $pin is_hierarchical]} {
        lappend roots $pin
      }
    }
    create_clock -name ${name}_clk -period $period $roots
    set_assigned_transition $root_slew $roots
    set head_clock [get_clocks ${name}_clk]
    set_clock_uncertainty -setup $setup_uncertainty $head_clock
    set_clock_uncertainty -hold $hold_uncertainty $head_clock
    set_propagated_clock $head_clock
    lappend head_clocks $head_clock
  }

  # Clock the top's registers at the heads' mean arrival, as the top's tree will
  set arrivals {}
  foreach pin [all_registers -clock $head_clocks -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set_clock_latency $latency $core_clock
  puts [format "flat timing: each head's tree starts at its root, and the top's registers take the ideal core clock %.1f ps late" $latency]
}

# Report the corner's check
set out [setting FLAT_OUT]
file mkdir $out
if {$corner eq "FF"} {
  set delay min
  set figure flat_hold_ns
} else {
  set delay max
  set figure flat_setup_ns
}
set report [file join $out timing_$corner.txt]
report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
report_parasitic_annotation >> $report
report_tns >> $report
set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
puts [format "FIGURE %s %.4f" $figure $slack]
puts "flat timing: paths in $report"

# Fail on negative slack
if {$slack < 0} {
  puts [format "flat timing: FAIL, %s slack %.1f ps at %s" $delay [expr {$slack * 1000}] $corner]
  exit 1
}
puts [format "flat timing: PASS, %s slack %.1f ps at %s" $delay [expr {$slack * 1000}] $corner]
