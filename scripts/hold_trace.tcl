# Hold trace of the top

# Read one layout at one corner
# SPEF gives extracted wires. Without it, ROUTE=1 routes globally and estimates on the routes, as
# the hold repair of the global-route stage sees them, ROUTE=2 also routes in detail and extracts
# in the open flow, and otherwise the placement estimates stand.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set label $::env(LABEL)
file mkdir $report_dir
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set wires extracted
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "2"} {
  set wires "extracted, routed without repair,"
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  source $flow_dir/open_rc.tcl
  read_open_extraction $report_dir/$label
} elseif {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "1"} {
  set wires "global routes"
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set wires placement
  estimate_parasitics -placement
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report_corner $corner
if {[info exists ::env(REPORT_CORNER)] && $::env(REPORT_CORNER) ne ""} {
  set report_corner $::env(REPORT_CORNER)
}
set corner_option {}
if {[llength $session_corners] > 1} {
  set corner_option [list -corner $report_corner]
}
puts "hold trace: $label, $design at $report_corner of [join $session_corners {, }] on $wires wires"

# Map each register to the clock gate above it
# The walk goes down from each gate's output through the tree's buffers and inverters.
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [regsub {\.u_gate\.u_icg$|\.u_icg$} [string map {\\ {}} [$inst getName]] ""]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        dict set gate_of [string map {\\ {}} [$load getName]] $gate
      }
    }
  }
}
puts "hold trace: [dict size $gate_of] gated sinks"

# Take the top's register clock arrivals
# These are late arrivals at the clock pins, as the spine's balance takes them.
source $flow_dir/spine.tcl
set scene [[lindex [sta::scenes] 0] name]
foreach candidate [sta::scenes] {
  if {[$candidate name] eq $report_corner} {
    set scene [$candidate name]
  }
}
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend arrivals [rise_arrival core_clk [get_full_name $pin] $scene]
  }
}
set arrival_line [format "clock: %d top registers, late arrival mean %.1f ps, from %.1f to %.1f ps (spread %.1f ps)" \
  [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts "hold trace: $arrival_line"

# Name the side of a path: its unit and its clock gate, a port or a head
proc side {pin} {
  global gate_of
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*$} $name {}]"
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(u_head_\d+)/} $name]} {
    return head
  }
  set unit [lindex [split $inst .] 0]
  if {![dict exists $gate_of $inst]} {
    return "$unit free"
  }
  set gate [dict get $gate_of $inst]
  regexp {g_gate\[(\d+)\]} $gate -> stage
  if {[info exists stage]} {
    return "$unit stage $stage"
  }
  return "$unit [regsub {^u_\w+\.} [regsub -all {\[\d+\]} $gate {}] {}]"
}

# Name the group of a hold path
proc group {path} {
  set start [$path startpoint]
  set end [$path endpoint]
  if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"} {
    return scan
  }
  return "[side $start] to [side $end]"
}

# Take a path report apart
# The launch and capture clock paths are read from the full report. The last pin that both pass
# is where they part, and the OCV is the derates' share of the parts below it. The hold buffers'
# own delays on the data path are summed as the chain's delay.
proc breakdown {path_text} {
  set section launch
  set launch {}
  set capture {}
  set crpr 0.0
  set chain 0.0
  foreach line [split $path_text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section between
    } elseif {$section eq "between" && [string match "*clock core_clk (rise edge)*" $line]} {
      set section capture
    } elseif {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set crpr [expr {-$value}]
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+) \(} $line -> delay time pin]} {
      if {$section eq "launch"} {
        lappend launch $pin $time
        if {[string match hold*/Y $pin]} {
          set chain [expr {$chain + $delay}]
        }
      } elseif {$section eq "capture"} {
        lappend capture $pin $time
      }
    }
  }
  set split core_clk
  foreach pin [dict keys $launch] {
    if {[string match */CLK $pin] || [regexp {^u_head_\d+/core_clk$} $pin]} {
      set launch_register $pin
      break
    }
    if {[dict exists $capture $pin]} {
      set split $pin
    }
  }
  set capture_register [lindex [lsearch -all -inline -regexp [dict keys $capture] {/CLK$|^u_head_\d+/core_clk$}] 0]
  if {![info exists launch_register] || $capture_register eq "" || ![dict exists $capture $split]} {
    return [dict create chain $chain]
  }
  set launch_time [dict get $launch $launch_register]
  set capture_time [dict get $capture $capture_register]
  set launch_uncommon [expr {($launch_time - [dict get $launch $split]) / 0.95}]
  set capture_uncommon [expr {($capture_time - [dict get $capture $split]) / 1.05}]
  return [dict create chain $chain split $split launch $launch_time capture $capture_time \
    launch_uncommon $launch_uncommon capture_uncommon $capture_uncommon \
    skew [expr {$capture_uncommon - $launch_uncommon}] \
    ocv [expr {0.05 * ($launch_uncommon + $capture_uncommon)}] crpr $crpr]
}

# Collect the hold paths to judge
# On a repaired layout every chain of hold buffers is judged by the worst path through its first
# buffer. Before repair, or with JUDGE=ends, every end below the hold margin is judged.
set hold_names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set hold_names [$inst getName] 1
  }
}
set chains {}
dict for {name _} $hold_names {
  set inst [$block findInst $name]
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $hold_names [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  dict incr chains [$inst getName]
}
puts "hold trace: [dict size $hold_names] hold buffers in [dict size $chains] chains"

set judge chains
if {[dict size $chains] == 0 || ([info exists ::env(JUDGE)] && $::env(JUDGE) eq "ends")} {
  set judge ends
}
set entries {}
if {$judge eq "chains"} {
  dict for {first buffers} $chains {
    set paths [find_timing_paths -through [get_pins $first/A] -path_delay min -group_path_count 1 {*}$corner_option]
    if {[llength $paths] > 0} {
      lappend entries [list [lindex $paths 0] $buffers [list -through [get_pins $first/A]]]
    }
  }
} else {
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 {*}$corner_option \
      -slack_max $hold_margin] {
    lappend entries [list $path 0 {}]
  }
}
puts "hold trace: [llength $entries] paths to judge"

# Sum the paths by group
set keys {slack chain short launch capture launch_uncommon capture_uncommon skew ocv crpr}
set groups {}
set detail [open $report_dir/hold_paths_${label}_$report_corner.txt w]
foreach entry $entries {
  lassign $entry path chain_buffers through
  set name [group $path]
  with_output_to_variable text {
    report_checks -path_delay min -from [$path startpoint] -to [$path endpoint] {*}$through {*}$corner_option \
      -format full_clock_expanded -digits 1
  }
  set parts [breakdown $text]
  set slack [expr {[$path slack] * 1e12}]
  if {![dict exists $groups $name]} {
    dict set groups $name [dict create paths 0 buffers 0 clocked 0 splits {} shown 0]
    foreach key $keys {
      dict set groups $name $key 0.0
    }
  }
  dict with groups $name {
    incr paths
    incr buffers $chain_buffers
    set slack [expr {$slack + [$path slack] * 1e12}]
    set short [expr {$short + max(0.0, $hold_margin - [$path slack] * 1e12)}]
    set chain [expr {$chain + [dict get $parts chain]}]
    if {[dict exists $parts split]} {
      incr clocked
      foreach key {launch capture launch_uncommon capture_uncommon skew ocv crpr} {
        set $key [expr {[set $key] + [dict get $parts $key]}]
      }
      dict incr splits [dict get $parts split]
    }
    if {$shown < 3} {
      puts $detail "## $name\n$text"
      incr shown
    }
  }
}
close $detail

# Report each group
set summary [open $report_dir/hold_trace_${label}_$report_corner.txt w]
puts $summary "# $arrival_line"
puts $summary "# $label, $report_corner of [join $session_corners {, }], $wires wires, hold margin $hold_margin ps; means in ps over each group's paths"
puts $summary [format "%-40s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %s" group paths buffers slack \
  chain short launch capture l_unc c_unc skew ocv crpr "most common split"]
set order [lsort -decreasing -real -stride 2 -index 1 [concat {*}[lmap {name record} $groups {
  list $name [expr {[dict get $record buffers] + [dict get $record short] / 1000.0}]}]]]
foreach {name _} $order {
  dict with groups $name {
    set clock_means [lmap key {launch capture launch_uncommon capture_uncommon skew ocv crpr} {
      expr {$clocked > 0 ? [set $key] / $clocked : 0.0}}]
    set common [lindex [lsort -decreasing -integer -stride 2 -index 1 $splits] 0]
    puts $summary [format "%-40s %6d %7d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %s" \
      $name $paths $buffers [expr {$slack / $paths}] [expr {$chain / $paths}] [expr {$short / $paths}] \
      {*}$clock_means $common]
  }
}
close $summary
set summary [open $report_dir/hold_trace_${label}_$report_corner.txt]
puts [read $summary]
close $summary
