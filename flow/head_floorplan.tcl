# Head floorplan

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure cells and macros
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  }
}
set macro_count [expr {$macro_rows * $macros_per_row}]
if {[llength $macros] != $macro_count} {
  error "found [llength $macros] $macro_master macros, expected $macro_count"
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
puts "floorplan: [llength [$block getInsts]] instances, area [format %.1f $cell_area] um2 with macros"

# Derive the outline from the utilization and the aspect ratio
foreach lib [[ord::get_db] getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} break
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]
set core_area [expr {$cell_area / $core_utilization}]
set target_width [expr {sqrt($core_area / $aspect_ratio)}]
set pairs [expr {$macros_per_row / 2}]
set channel [expr {($target_width - $macros_per_row * $macro_width) / $pairs}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $pin_channel_min} {
  puts "floorplan: pin channel widened from [format %.2f $channel] to $pin_channel_min um"
  set channel $pin_channel_min
}

# Keep the outline of the first synthesis where the settings fix it
# The top's floorplan is built around the head's outline, so a later netlist of a few
# hundred cells more or less must not move it.
if {[info exists pin_channel]} {
  set channel $pin_channel
}
# Neighbouring macros stand apart by at least the macro spacing. Abutted, a wire to a macro's
# edge pin breaks the spacing rule to its neighbour's obstruction, and the rounding of the pair
# pitch to sites would leave obstructions a few nm apart.
set pair_pitch [expr {ceil((2 * $macro_width + $channel + $macro_spacing) / $site_width) * $site_width}]
set core_width [expr {($pairs - 1) * $pair_pitch + 2 * $macro_width + $channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {[info exists core_rows]} {
  set core_height [expr {$core_rows * $row_height}]
}
set band_height [expr {$core_height - $macro_rows * $macro_height}]
puts [format "floorplan: core %.2f x %.2f um (aspect %.2f), pin channels %.2f um, logic band %.2f um tall" \
  $core_width $core_height [expr {$core_height / $core_width}] $channel $band_height]

# Build the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the macros in facing pairs
# Row 0 is the outer row at the north edge and row 3 the outer row at the south edge. In a pair the
# low half is mirrored so that its pins face those of the high half across the shared pin channel.
set row_y {}
set core_top [expr {$core_margin + $core_height}]
lappend row_y [expr {floor(($core_top - $macro_height - $core_margin) / $row_height) * $row_height + $core_margin}]
lappend row_y [expr {[lindex $row_y 0] - $macro_height - $macro_spacing}]
lappend row_y [expr {$core_margin + $macro_height + $macro_spacing}]
lappend row_y $core_margin

# Move each macro row onto the pin layer's tracks
# place_macro -exact keeps the given place, so a row off the tracks leaves every macro pin
# without an access point for the router.
set pin_grid [$block findTrackGrid [$tech findLayer $macro_pin_layer]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
set pin_offset ""
foreach mterm [$macro_master_db getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$pin_offset eq "" && [[$box getTechLayer] getName] eq $macro_pin_layer} {
        set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
# The north rows move down and the south rows up, so that every row stays inside the core.
set snapped {}
set core_middle [expr {$core_margin + $core_height / 2}]
foreach y $row_y {
  set center [expr {round($y * $dbu) + $pin_offset}]
  set steps [expr {($center - $track_origin) / double($track_step)}]
  if {$y > $core_middle} {
    set steps [expr {floor($steps)}]
  } else {
    set steps [expr {ceil($steps)}]
  }
  set center [expr {$track_origin + round($steps) * $track_step}]
  lappend snapped [expr {($center - $pin_offset) / double($dbu)}]
}
set row_y $snapped
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_name_pattern $name -> word half]} {
    error "macro $name does not name its word and half"
  }
  set buffer [expr {$word / $banks}]
  set bank [expr {$word % $banks}]
  set row -1
  for {set index 0} {$index < [llength $row_banks]} {incr index} {
    if {[lsearch -exact [lindex $row_banks $index] $bank] >= 0} {
      set row $index
    }
  }
  set pair [expr {2 * [lsearch -exact [lindex $row_banks $row] $bank] + $buffer}]
  set x [expr {$core_margin + $pair * $pair_pitch}]
  if {$half == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Cut rows at the macros and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by edge and in order
proc ports_matching {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      if {[lsearch -exact $ports $name] < 0} {
        lappend ports $name
      }
    }
  }
  return $ports
}
# Scan pins stand level across the logic band, one chain a step, so that a chain passes
# straight from one head to the next; chain k takes the k-th band of flops from the south.
set band_low [expr {$core_margin + 2 * $macro_height}]
set scan_inputs [ports_matching $pins_west]
set scan_step [expr {$band_height / [llength $scan_inputs]}]
set track [expr {$row_height / 5}]
set index 0
foreach input $scan_inputs output [ports_matching $pins_east] {
  set y [expr {round(($band_low + ($index + 0.5) * $scan_step) / $track) * $track}]
  place_pin -pin_name $input -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
  incr index
}
set_io_pin_constraint -pin_names [ports_matching $pins_north] -region top:*
set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:* -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 \
  -min_distance $pin_spacing -min_distance_in_tracks

# Save
report_design_area
set report [open $::env(OUT)/reports/floorplan.txt w]
puts $report [format "utilization %.4f" [expr {$cell_area / ($core_width * $core_height)}]]
puts $report [format "core %.3f %.3f" $core_width $core_height]
puts $report [format "pin_channel %.3f" $channel]
close $report
write_db $::env(OUT)/1_floorplan.odb
