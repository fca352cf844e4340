# Global placement and scan stitching

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place once for the flops' locations
global_placement -density $place_density -pad_left 1 -pad_right 1

# Return a port's net, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output, made if the output is open
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from its driver, a tie cell or a block's scan output
proc free_port {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

# Find the blocks that the core chains pass through, west to east
set scan_blocks {}
if {[info exists head_master]} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $head_master && [regexp $head_name_pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $found] {
    lappend scan_blocks [lindex $entry 1]
  }
}

# Return the x of the place where a chain leaves its flops: the first block's scan input, or the scan output
proc chain_end_x {block chain scan_blocks} {
  global block_chains
  if {[llength $scan_blocks] > 0 && [info exists block_chains] && [lsearch -exact $block_chains $chain] >= 0} {
    lassign [[[lindex $scan_blocks 0] findITerm "scan_in\[$chain\]"] getAvgXY] found x y
    return $x
  }
  return [[[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox] xCenter]
}

# Order flops by a snake through horizontal strips, each strip run in the given direction first
proc snake {flops strip_height direction} {
  set flops [lsort -real -index 2 $flops]
  set low [lindex $flops 0 2]
  set high [lindex $flops end 2]
  set strips [expr {max(1, int(($high - $low) / $strip_height))}]
  if {$strips % 2 == 0} {
    incr strips
  }
  set height [expr {($high - $low) / $strips + 1e-6}]
  set keyed {}
  foreach flop $flops {
    set strip [expr {min($strips - 1, int(([lindex $flop 2] - $low) / $height))}]
    set x [expr {$direction * [lindex $flop 1]}]
    if {$strip % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $strip $x [lindex $flop 0]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Split each clock's scan flops by height into equal bands, one a chain
# Chain k takes the k-th band from the south, level with its pins. Within a band, consecutive
# flops on different clock gates sit in different subtrees of the clock tree, and their shift
# path gets no common-path credit, so it needs hold buffers. The flops of each gate in the band
# are therefore kept together and snaked on their own, and these groups run from the farthest
# to the nearest from the place where the chain leaves them, so that the wire there is short.
set chain_flops [dict create]
foreach {clock chain_list} $scan_domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set flops [lsort -real -index 2 $flops]
  set count [llength $chain_list]
  set total [llength $flops]
  puts "scan: $total flops on $clock for chains $chain_list"
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chain_list $index]
    set end_x [expr {[chain_end_x $block $chain $scan_blocks] / double($dbu)}]

    # Group the band's flops by the net on their clock pin
    set groups [dict create]
    foreach flop [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]] {
      set clock_pin_net [[[lindex $flop 0] findITerm CLK] getNet]
      dict lappend groups [$clock_pin_net getName] $flop
    }

    # Order the groups by the distance of their mean from the chain's end, farthest first
    set keyed_groups {}
    dict for {net_name members} $groups {
      set sum 0.0
      foreach flop $members {
        set sum [expr {$sum + [lindex $flop 1]}]
      }
      set mean_x [expr {$sum / [llength $members]}]
      set direction [expr {$mean_x <= $end_x ? 1 : -1}]
      lappend keyed_groups [list [expr {abs($mean_x - $end_x)}] $direction $members]
    }
    set ordered {}
    foreach entry [lsort -real -decreasing -index 0 $keyed_groups] {
      lassign $entry distance direction members
      lappend ordered {*}[snake $members $scan_strip $direction]
    }
    dict set chain_flops $chain $ordered
  }
}

# Return a free legal spot for a cell west of a pin, in the row nearest the pin, with that row's orientation
# The spot keeps two sites free on either side, for its own and its neighbour's placement padding.
proc latch_spot {block master fixed_boxes pin_x pin_y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $pin_x - $width} {
      set distance [expr {$pin_x - min($pin_x, [$box xMax]) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      lappend rows [list $distance $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set y [$box yMin]
    set gap [expr {2 * $step}]
    set x [expr {[$box xMin] + (min($pin_x, [$box xMax]) - $width - $gap - [$box xMin]) / $step * $step}]
    for {} {$x >= [$box xMin] + $gap} {incr x -$step} {
      set free 1
      foreach fixed $fixed_boxes {
        lassign $fixed x0 y0 x1 y1
        if {$x - $gap < $x1 && $x + $width + $gap > $x0 && $y < $y1 && $y + $height > $y0} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x $y [$row getOrient]]
      }
    }
  }
  error "no free row spot west of ($pin_x, $pin_y)"
}

# Collect the fixed cells, the taps among them, that a latch must not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Fix a cell in the free row spot nearest west of a point, with its padding sites kept empty
# Legalization keeps no padding beside a fixed cell, so blockages hold those sites.
proc fix_beside {block inst x y} {
  global fixed_boxes
  lassign [latch_spot $block [$inst getMaster] $fixed_boxes $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]
}

# Stitch each chain from its scan input through its flops to a lockup latch, then through the blocks
# The latch ends the level's own segment, so that the next segment may be clocked later.
set report [open $::env(OUT)/reports/scan_chains.txt w]
set lockup [$db findMaster $lockup_master]
set scan_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
dict for {chain ordered} $chain_flops {
  set port_in "scan_in\[$chain\]"
  set port_out "scan_out\[$chain\]"
  set blocks {}
  if {[info exists block_chains] && [lsearch -exact $block_chains $chain] >= 0} {
    set blocks $scan_blocks
  }
  set previous [port_net $block $port_in]

  # Start a chain that goes on to the blocks with a buffer fixed beside its first flop
  # Its pins and its latch lie at the west edge, far from most of its flops. The placer would
  # pull a flop at either end of such a wire out of its logic, so fixed buffers take the wires.
  if {[llength $blocks] > 0} {
    set buffer [odb::dbInst_create $block $scan_buffer "scan_${chain}_in_buffer"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_${chain}_in"]
    [$buffer findITerm Y] connect $previous
    lassign [[lindex $ordered 0] getLocation] x y
    fix_beside $block $buffer $x $y
  }
  set length 0
  set crossings 0
  set clock_net ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] "scan_${chain}_$length"]
    if {$clock_net ne "" && [[$inst findITerm CLK] getNet] ne $clock_net} {
      incr crossings
    }
    set clock_net [[$inst findITerm CLK] getNet]
    incr length
  }

  # End it with a buffer fixed beside its last flop
  if {[llength $blocks] > 0} {
    set buffer [odb::dbInst_create $block $scan_buffer "scan_${chain}_out_buffer"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_${chain}_out"]
    [$buffer findITerm Y] connect $previous
    lassign [[lindex $ordered end] getLocation] x y
    fix_beside $block $buffer $x $y
  }

  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net
  if {[llength $blocks] > 0} {
    set previous [odb::dbNet_create $block "scan_${chain}_lockup"]
    [$latch findITerm Q] connect $previous

    # Fix the latch in the row beside the first block's scan input
    # The latch launches on the falling edge, so the wire from it to the block pin must be short.
    lassign [[[lindex $blocks 0] findITerm $port_in] getAvgXY] found pin_x pin_y
    fix_beside $block $latch $pin_x $pin_y
  } else {
    set previous [free_port $block $port_out]
    [$latch findITerm Q] connect $previous
    set pin_box [[lindex [[$block findBTerm $port_out] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$lockup getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$lockup getHeight], [$pin_box yMin]))}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  set names {}
  foreach block_inst $blocks {
    set scan_input [$block_inst findITerm $port_in]
    $scan_input disconnect
    $scan_input connect $previous
    set scan_output [$block_inst findITerm $port_out]
    $scan_output disconnect
    if {$block_inst eq [lindex $blocks end]} {
      set previous [free_port $block $port_out]
    } else {
      set previous [odb::dbNet_create $block "scan_${chain}_[llength $names]_out"]
    }
    $scan_output connect $previous
    lappend names [$block_inst getName]
  }
  puts "scan: chain $chain has $length flops, $crossings clock-gate crossings, a lockup latch and [llength $blocks] blocks"
  puts $report "chain $chain: $port_in, $length flops, scan_lockup_$chain, [join [concat $names [list $port_out]] {, }]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
}
close $report

# Drop the nets that stitching left without pins
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "scan: dropped $dropped empty nets"

# Save
write_db $::env(OUT)/4_global_place.odb
