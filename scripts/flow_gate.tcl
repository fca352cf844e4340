#!/usr/bin/env tclsh
# Flow gate for CI
#
# Usage: tclsh scripts/flow_gate.tcl LEVEL FINAL_LOG PENDING

lassign $argv level log_path pending_path

# Read the project's own open items
set listed {}
set pending [open $pending_path]
foreach line [split [read $pending] \n] {
  if {[regexp {^([^#\s:]+)\s} $line -> key]} {
    lappend listed $key
  }
}
close $pending

set failures 0
proc judge {level key passed text} {
  global listed failures
  if {$passed} {
    puts "flow gate: $level ok   $text"
  } elseif {$key ne "" && "$key-$level" in $listed} {
    puts "flow gate: $level open $text (listed as $key-$level)"
  } else {
    puts "flow gate: $level FAIL $text"
    incr failures
  }
}

# Take the final stage's summary lines
set log [open $log_path]
set text [read $log]
close $log
set found 0
if {[regexp {final: (\d+) routing violations} $text -> count]} {
  judge $level flow-drc [expr {$count == 0}] "$count router DRC violations"
  incr found
}
if {[regexp {final: (\d+) unrouted nets} $text -> count]} {
  judge $level "" [expr {$count == 0}] "$count unrouted nets"
  incr found
}
if {[regexp {final: (\d+) unconnected supply pins} $text -> count]} {
  judge $level "" [expr {$count == 0}] "$count unconnected supply pins"
  incr found
}
if {[regexp {final: setup worst slack (-?[0-9.]+) ps, tns (-?[0-9.]+) ps; hold worst slack (-?[0-9.]+) ps} $text -> setup tns hold]} {
  judge $level flow-slack [expr {$setup >= 0.0 && $hold >= 0.0}] "setup $setup ps (TNS $tns ps), hold $hold ps"
  incr found
}

# A missing summary line is a failure, never a pass
if {$found != 4} {
  puts "flow gate: $level FAIL only $found of 4 summary lines in $log_path"
  incr failures
}
exit [expr {$failures > 0}]
