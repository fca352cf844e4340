# Floorplan check

set design $::env(DESIGN)
set layout_dir [file dirname $::env(FLOW_IN)]
source [file join [file dirname [file normalize [info script]]] .. flow $design.cfg]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0

# Record one result
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "floorplan check: ok   $text"
  } else {
    puts "floorplan check: FAIL $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_aspect [expr {[$die dy] > [$die dx] ? [$die dy] / double([$die dx]) : [$die dx] / double([$die dy])}]
judge [expr {abs($die_aspect - $aspect_ratio) <= 0.15}] \
  [format "die %.1f x %.1f um, aspect %.2f against %.2f" [microns [$die dx]] [microns [$die dy]] $die_aspect $aspect_ratio]
set report_file $layout_dir/reports/floorplan.txt
if {![info exists core_utilization]} {
  puts "floorplan check: utilization not held at this level"
} elseif {[file exists $report_file]} {
  set report [open $report_file]
  set start_utilization [lindex [regexp -inline {utilization ([0-9.]+)} [read $report]] 1]
  close $report
  judge [expr {$start_utilization ne "" && abs($start_utilization - $core_utilization) <= 0.01}] \
    "utilization at the floorplan $start_utilization against $core_utilization"
} else {
  judge 0 "no floorplan report in $layout_dir/reports"
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Macro keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set halo_y $halo
if {[info exists macro_halo_y]} {
  set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
}
set intruders 0
set row_intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr row_intruders
    }
  }
}
judge [expr {$intruders == 0 && $row_intruders == 0}] \
  "keep-out of $macro_halo um beside and [expr {[info exists macro_halo_y] ? $macro_halo_y : $macro_halo}] um above and below [llength $macros] macros: $intruders cells and $row_intruders rows inside"

# Macro placement of the head
if {$design eq "pg_head"} {
  set rows [dict create]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    if {![regexp $macro_name_pattern $name -> word half]} {
      lappend faults "$name unnamed"
      continue
    }
    set bank [expr {$word % $banks}]
    set expected [expr {$half == 0 ? "MY" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      lappend faults "$name is [$macro getOrient], not $expected"
    }
    dict lappend rows $bank [[$macro getBBox] yMin]
    regsub {(half\W*)\d+} $name "\\1[expr {1 - $half}]" partner_name
    set partner [$block findInst $partner_name]
    if {$half == 0 && $partner ne "NULL"} {
      set gap [microns [expr {[[$partner getBBox] xMin] - [[$macro getBBox] xMax]}]]
      if {$gap < $pin_channel_min || $gap > 12.0} {
        lappend faults [format "%s faces its partner across %.2f um" $name $gap]
      }
    }
  }
  dict for {bank heights} $rows {
    if {[llength [lsort -unique $heights]] != 1} {
      lappend faults "bank $bank spans rows"
    }
  }
  judge [expr {[llength $macros] == $macro_rows * $macros_per_row && [llength $faults] == 0}] \
    "[llength $macros] macros in facing pairs, each bank in one row [join [lrange $faults 0 4] {, }]"

  # Logic band between the inner macro rows
  set band_low [$core yMin]
  set band_high [$core yMax]
  set center [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] <= $center} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
  set bins_x [expr {max(1, int($core_width / $band_bin))}]
  set bins_y [expr {max(1, int([microns [expr {$band_high - $band_low}]] / $band_bin))}]
  set bin_width [expr {[$core dx] / double($bins_x)}]
  set bin_height [expr {($band_high - $band_low) / double($bins_y)}]
  set bin_area [dict create]
  set band_cells 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_low || $y > $band_high} {
      continue
    }
    set area [expr {[$box dx] * double([$box dy])}]
    set band_cells [expr {$band_cells + $area}]
    set column [expr {min($bins_x - 1, int(([$box xMin] - [$core xMin]) / $bin_width))}]
    set line [expr {min($bins_y - 1, int(($y - $band_low) / $bin_height))}]
    dict incr bin_area "$column,$line" [expr {int($area)}]
  }
  set band_density [expr {$band_cells / ([$core dx] * double($band_high - $band_low))}]
  set peak 0.0
  foreach {bin area} $bin_area {
    set peak [expr {max($peak, $area / ($bin_width * $bin_height))}]
  }
  judge [expr {$band_density <= $band_density_max}] \
    [format "logic band %.1f um tall at %.1f%% density (limit %.0f%%, densest %.0f um bin %.1f%%)" \
      [microns [expr {$band_high - $band_low}]] [expr {100 * $band_density}] [expr {100 * $band_density_max}] \
      $band_bin [expr {100 * $peak}]]
}

# Heads in one row with narrow channels at the top
if {$design eq "miyakodori_pg"} {
  set heads {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $head_master} {
      lappend heads [list [[$macro getBBox] xMin] $macro]
    }
  }
  set heads [lsort -integer -index 0 $heads]
  set faults {}
  for {set index 0} {$index < [llength $heads]} {incr index} {
    set head [lindex $heads $index 1]
    if {![regexp $head_name_pattern [$head getName] -> number] || $number != $index} {
      lappend faults "[$head getName] stands in place $index"
    }
    if {$index > 0} {
      set west [lindex $heads [expr {$index - 1}] 1]
      set gap [microns [expr {[[$head getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {$index == $hub_after + 1} {
        continue
      }
      if {$gap > $channel_max || $gap < 0} {
        lappend faults [format "channel of %.2f um east of %s" $gap [$west getName]]
      }
    }
  }
  judge [expr {[llength $heads] == $head_count && [llength $faults] == 0}] \
    "[llength $heads] heads west to east, channels at most $channel_max um [join $faults {, }]"
}

# Pin sides and order
proc edge_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return top
  } elseif {[$box yMin] <= [$die yMin]} {
    return bottom
  } elseif {[$box xMin] <= [$die xMin]} {
    return left
  } elseif {[$box xMax] >= [$die xMax]} {
    return right
  }
  return inside
}
set misplaced {}
set placed 0
foreach {edge patterns} [list top $pins_north bottom $pins_south left $pins_west right $pins_east] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr placed
        if {[edge_of $bterm] ne $edge} {
          lappend misplaced "$name on [edge_of $bterm]"
        }
        break
      }
    }
  }
}
judge [expr {[llength $misplaced] == 0}] "$placed pins on their edges [join [lrange $misplaced 0 4] {, }]"
set disorder {}
foreach {first second} $ordered_pins {
  set index 0
  set previous ""
  while {[set bterm [$block findBTerm "$first\[$index\]"]] ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set position [expr {[edge_of $bterm] in {top bottom} ? [$box xMin] : [$box yMin]}]
    if {$previous ne "" && $position <= $previous} {
      lappend disorder "$first\[$index\]"
    }
    if {$second ne ""} {
      set partner [$block findBTerm "$second\[$index\]"]
      set partner_box [[lindex [$partner getBPins] 0] getBBox]
      if {abs([$partner_box yMin] - [$box yMin]) > 0} {
        lappend disorder "$second\[$index\] not level with $first\[$index\]"
      }
    }
    set previous $position
    incr index
  }
}
judge [expr {[llength $disorder] == 0}] "pins in bus order [join [lrange $disorder 0 4] {, }]"

# Check the top's edges against the hub's pin order
if {[$block findBTerm quad_valid] ne "NULL"} {
  source [file join [file dirname [info script]] .. flow pin_order.tcl]
  foreach {edge order} [list south $south_pin_order west $west_pin_order] {
    set positions {}
    foreach name $order {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend positions missing
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend positions [expr {$edge eq "south" ? [$box xMin] : [$box yMin]}]
    }
    set rising 1
    for {set index 1} {$index < [llength $positions]} {incr index} {
      set here [lindex $positions $index]
      set before [lindex $positions [expr {$index - 1}]]
      if {$here eq "missing" || $before eq "missing"} {
        set rising 0
        break
      }
      if {$here <= $before} {
        set rising 0
      }
    }
    judge $rising "[llength $order] $edge pins in the hub's order"
  }
}

# Routing and supply layers
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$max_layer eq $top_layer}] "signal routing up to $max_layer, expected $top_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend supply_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {[lsearch -exact $supply_layers $supply_pin_layer] >= 0}] "supply wires on [join $supply_layers { }]"

# Find the next chain element on a net, through buffers and inverters
proc next_element {net} {
  global lockup_master
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI" || [string match "scan_in*" $pin]} {
        return $inst
      } elseif {$pin eq "D" && [string match [regsub {_ASAP7.*} $lockup_master {}]_* $master_name]} {
        return $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return NULL
}

# Tell whether a net reaches a port through buffers and inverters
proc reaches_port {net name} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return 0
}

# Scan chains: each runs from its input through its flops to a lockup latch, then through any
# blocks to its output
set chain_lengths {}
set visited 0
set faults {}
set lockup_base [regsub {_ASAP7.*} $lockup_master {}]
foreach {clock chain_list} $scan_domains {
  foreach chain $chain_list {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set latched 0
    set blocks 0
    while {$length < 1000000} {
      set next [next_element $net]
      if {$next eq "NULL"} {
        break
      }
      if {[string match ${lockup_base}_* [[$next getMaster] getName]]} {
        set net [[$next findITerm Q] getNet]
        set latched [expr {$blocks == 0}]
      } elseif {[[$next getMaster] isBlock]} {
        set net [[$next findITerm "scan_out\[$chain\]"] getNet]
        incr blocks
      } else {
        set net [[$next findITerm QN] getNet]
        incr length
      }
    }
    if {!$latched || ![reaches_port $net "scan_out\[$chain\]"]} {
      lappend faults "chain $chain ends in no lockup latch or misses scan_out\[$chain\]"
    }
    if {[info exists block_chains] && [lsearch -exact $block_chains $chain] >= 0 && $blocks != $head_count} {
      lappend faults "chain $chain passes $blocks heads"
    }
    lappend chain_lengths $length
    incr visited $length
  }
}
set scan_flops 0
foreach cell $cells {
  if {[string match SDF* [[$cell getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_count [llength $chain_lengths]
judge [expr {[llength $faults] == 0 && $visited == $scan_flops}] \
  "$chain_count chains of [join $chain_lengths /] flops hold $visited of $scan_flops scan flops [join $faults {, }]"

# Verdict
if {$failures == 0} {
  puts "floorplan check: pass"
} else {
  puts "floorplan check: $failures failed"
  exit 1
}
