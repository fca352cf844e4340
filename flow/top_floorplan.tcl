# Top floorplan

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Find the heads and measure the hub's cells
set heads [dict create]
set cell_area 0.0
set hub_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $head_master} {
    if {![regexp $head_name_pattern [$inst getName] -> index]} {
      error "head [$inst getName] has no index"
    }
    dict set heads $index $inst
    set head_width [expr {[$master getWidth] / $dbu}]
    set head_height [expr {[$master getHeight] / $dbu}]
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  foreach unit $hub_units {
    if {[string match "$unit.*" [$inst getName]]} {
      set hub_area [expr {$hub_area + $area}]
    }
  }
}
if {[dict size $heads] != $head_count} {
  error "found [dict size $heads] heads, expected $head_count"
}

# Derive the die from the heads, the hub, the north strip and the channels
foreach lib [[ord::get_db] getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} break
}
set site_width [expr {[$site_db getWidth] / $dbu}]
set row_height [expr {[$site_db getHeight] / $dbu}]
# The hub is sized by its own cells, and the die's aspect follows from the heads and the hub.
set head_pitch [expr {ceil(($head_width + $head_channel) / $site_width) * $site_width}]
set core_height [expr {ceil(($south_margin + $head_height + $north_strip) / $row_height) * $row_height}]
set hub_width [expr {ceil($hub_area / ($hub_utilization * $head_height) / $site_width) * $site_width}]
set core_width [expr {$west_channel + $head_count * $head_pitch + $hub_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: heads %.2f x %.2f um, hub %.2f um wide for %.0f um2, die %.2f x %.2f um (aspect %.2f)" \
  $head_width $head_height $hub_width $hub_area $die_width $die_height [expr {$die_width / $die_height}]]

# Build the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the heads west to east after the west channel, with the hub after head 3
set head_y [expr {$core_margin + ceil($south_margin / $row_height) * $row_height}]
set head_x [dict create]
set x [expr {$core_margin + $west_channel}]
for {set index 0} {$index < $head_count} {incr index} {
  set inst [dict get $heads $index]
  dict set head_x $index $x
  place_macro -macro_name [$inst getName] -location [list $x $head_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $head_pitch}]
  if {$index == $hub_after} {
    set hub_x $x
    set x [expr {$x + $hub_width + $head_channel}]
  }
}

# Move each hardened block onto the tracks of its pin layers
# A block whose origin lies off the M5 pitch across or the M4 pitch up leaves every one of its pins
# without an access point for the router (DRT-0073). The shift is under half a pitch, well inside
# the block's halo.
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count step_x
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count step_y
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $head_master} {
    continue
  }
  lassign [$inst getLocation] x y
  set snapped_x [expr {round(double($x) / $step_x) * $step_x}]
  set snapped_y [expr {round(double($y) / $step_y) * $step_y}]
  if {$snapped_x != $x || $snapped_y != $y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $snapped_x $snapped_y
    $inst setPlacementStatus $status
    incr moved
  }
}
puts "floorplan: $moved heads moved onto the M5 and M4 tracks"

# Cut the north strip's rows over the heads beside the hub
# The hub's own logic would otherwise spread there and take the tracks that the broadcast, the
# register bus and the scan chains need to leave the hub. The top rows stay whole, so that the
# rails of the hub and the strip remain joined.
set head_top [expr {[[[dict get $heads 0] getBBox] yMax] + round($macro_halo_y * $dbu)}]
set rails_bottom [expr {round(($core_margin + $core_height - $strip_rail_rows * $row_height) * $dbu)}]
set keepout_west [expr {round(($hub_x - $strip_keepout) * $dbu)}]
set keepout_east [expr {round(($hub_x + $hub_width + $strip_keepout) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $head_top || [$box yMin] >= $rails_bottom} {
    continue
  }
  set row_site [$row getSite]
  set step [$row_site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL [expr {($keepout_west - $x0) / $step}] $step
  set east [expr {$x0 + (($keepout_east - $x0 + $step - 1) / $step) * $step}]
  odb::dbRow_create $block ${name}_east $row_site $east $y $orient HORIZONTAL [expr {($x1 - $east) / $step}] $step
  set hub_start [expr {$x0 + ((round($hub_x * $dbu) - $x0 + $step - 1) / $step) * $step}]
  odb::dbRow_create $block ${name}_hub $row_site $hub_start $y $orient HORIZONTAL \
    [expr {(round(($hub_x + $hub_width) * $dbu) - $hub_start) / $step}] $step
  incr cut
}
puts "floorplan: $cut strip rows cut for [format %.0f $strip_keepout] um either side of the hub"

# Cut rows at the heads and place taps
# The halo covers each channel between heads whole, so rows remain only in the hub, the north
# strip, the west channel and the south margin. The rows of the south margin run under the heads
# and hold the buffers of the heads' frame ports.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# Place the pins in the hub's order: each head's stream below it, the quads below the hub and the
# rest on the west edge
source [file join [file dirname [info script]] pin_order.tcl]
for {set index 0} {$index < $head_count} {incr index} {
  set stream [lindex $frame_streams $index]
  set x0 [dict get $head_x $index]
  set_io_pin_constraint -pin_names $stream -region bottom:$x0-[expr {$x0 + $head_width}] -group -order
}
set_io_pin_constraint -pin_names $quad_stream -region bottom:$hub_x-[expr {$hub_x + $hub_width}] -group -order
set_io_pin_constraint -pin_names $west_pin_order -region left:* -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 \
  -min_distance $pin_spacing -min_distance_in_tracks

# Save
report_design_area
set report [open $::env(OUT)/reports/floorplan.txt w]
puts $report [format "utilization %.4f" [expr {$cell_area / ($core_width * $core_height - $head_count * $head_width * $head_height)}]]
puts $report [format "core %.3f %.3f" $core_width $core_height]
puts $report [format "hub %.3f %.3f" $hub_x $hub_width]
close $report
write_db $::env(OUT)/1_floorplan.odb
