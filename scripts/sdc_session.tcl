# Routed level timing session

source [file join [file dirname [info script]] session.tcl]

set design [setting SESSION_DESIGN]
set corner [setting SESSION_CORNER]
set mode [setting SESSION_MODE]
set task [setting SESSION_TASK]
set_thread_count 1
puts "sdc session: $task of $design, $mode mode at $corner"

# Time every gate by its tables, as sign-off does
source [setting FLAT_TIMING_HOOK]
time_by_tables

# Read the kit's cells and the level's macro views at this corner
read_corner_libraries $corner [setting SESSION_MACRO_LIBS]

# Link the routed netlist and read its parasitics ahead of the constraints
read_verilog [setting SESSION_NETLIST]
link_design $design
read_spef [setting SESSION_SPEF]

# Read the constraints behind the built trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [setting SESSION_SDC]
set_propagated_clock [all_clocks]
set out [open [setting SESSION_OUT] w]

# Clock arrivals at the rising-edge registers, as the port budgets count them
# Macros and clock gates are no sinks of the tree. The SDC's own pick and mean, which take
# each register midway between its early and late arrival, are written beside them.
if {$task eq "arrivals"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set chosen [get_full_name [lindex [at_mean_arrival $name] end]]
    puts $out [format "clock %s mean %.6f chosen %s" $name [mean_clock_arrival $name] $chosen]
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {$gate} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $out [format "pin %s %s %.6f %.6f" $name [get_full_name $pin] $early $late]
      incr count
    }
    puts "sdc session: $name, $count registers, reference $chosen"
  }
}

# Worst setup and hold slack, and the worst slack of every port
# A port with no timed path is written as none.
proc port_slack {direction port delay} {
  set worst none
  foreach path [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

if {$task eq "slack"} {
  puts $out [format "worst setup %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "worst hold %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set count 0
  foreach port [all_inputs -no_clocks] {
    puts $out "port [get_full_name $port] input [port_slack -from $port max] [port_slack -from $port min]"
    incr count
  }
  foreach port [all_outputs] {
    puts $out "port [get_full_name $port] output [port_slack -to $port max] [port_slack -to $port min]"
    incr count
  }
  puts "sdc session: $count ports"
}

# Close the report, so that a cut one shows
puts $out end
close $out
puts "sdc session: done"
