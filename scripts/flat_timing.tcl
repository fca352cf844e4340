# Flat timing of the chip

source [file join [file dirname [info script]] session.tcl]

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE func]
set_thread_count [setting THREADS 4]
puts "flat timing: mode $mode, corner $corner"

# Time the cells as sign-off does
source [setting FLAT_TIMING_HOOK]
time_by_tables

# Read the cells and macros of the session's corner
read_corner_libraries $corner [setting FLAT_MACRO_LIBS]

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

# Constraints of the mode
set ::env(SIGNOFF_MODE) $mode
read_sdc [setting FLAT_SDC]

# Add what the heads' own constraints say inside the heads
# The top's constraints end the scan segments' functional exception at the heads' scan_in pins,
# which are leaf pins of the hardened heads there and hierarchical pins here, where the paths run
# on to the first flop of each chain: the cut is restated through them. The tile macros, which
# have a typical view only, take the heads' doubled derates.
proc add_head_constraints {mode} {
  if {$mode eq "func"} {
    set scan_inputs [get_pins -quiet -hierarchical u_head_*/scan_in*]
    if {[llength $scan_inputs] > 0} {
      set_false_path -through $scan_inputs
    }
  }
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
}
add_head_constraints $mode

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
  add_head_constraints $mode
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
  set check hold
} else {
  set delay max
  set check setup
}
set figure flat_${check}_${mode}_ns
set report [file join $out timing_${mode}_$corner.txt]
report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
report_parasitic_annotation >> $report
report_tns -$delay >> $report

# List each path group's worst end
with_output_to_variable ends {report_checks -path_delay $delay -group_path_count 1 -format end}
foreach line [split $ends "\n"] {
  if {[regexp {group (.+)$} $line -> group]} {
    continue
  }
  if {[regexp {^(\S+) .* (-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> end end_slack]} {
    puts [format "flat timing: group %s, %s slack %.2f ps at %s" $group $delay $end_slack $end]
  }
}

# Count the ends that miss by their startpoints, with bus bits folded
# Latches that borrow end at a slack of exactly 0 and are left out.
set misses {}
set starts [dict create]
foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $end slack] >= 0} {
    continue
  }
  lappend misses $end
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $end startpoint]] {[*]} start
  dict incr starts $start
}
puts "flat timing: [llength $misses] ends miss"
dict for {start count} $starts {
  puts "flat timing: $count of them from $start"
}

# Give the worst slack as the figure
set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
puts [format "FIGURE %s %.4f" $figure $slack]
puts "flat timing: paths in $report"

# Fail on negative slack
if {$slack < 0} {
  puts [format "flat timing: FAIL, %s slack %.1f ps in %s mode at %s" $delay [expr {$slack * 1000}] $mode $corner]
  exit 1
}
puts [format "flat timing: PASS, %s slack %.1f ps in %s mode at %s" $delay [expr {$slack * 1000}] $mode $corner]
