# Pin order of the top level
#
# The south edge follows the datapath hub's pin order: the frame streams of heads 0 to 3, the quad
# input, then the frame streams of heads 4 to 7, west to east. Within a stream the handshake comes
# first and the data follows in bit order. The west edge runs from south to north, beside the
# north strip.

set head_count 8

# Build one head's frame stream
set frame_streams {}
for {set head 0} {$head < $head_count} {incr head} {
  set stream [list "frame_valid\[$head\]" "frame_ready\[$head\]" "frame_last\[$head\]"]
  for {set bit [expr {32 * $head}]} {$bit < 32 * ($head + 1)} {incr bit} {
    lappend stream "frame_data\[$bit\]"
  }
  lappend frame_streams $stream
}

# Build the quad input
set quad_stream [list quad_valid quad_ready quad_last]
for {set bit 0} {$bit < 160} {incr bit} {
  lappend quad_stream "quad_data\[$bit\]"
}

# South edge, west to east
set south_pin_order [concat {*}[lrange $frame_streams 0 3] $quad_stream {*}[lrange $frame_streams 4 7]]

# West edge, south to north
set west_pin_order [list core_clk core_rst_n fabric_clk fabric_rst_n]
foreach name {ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp} {
  lappend west_pin_order $name
}
foreach {name width} {ahb_htrans 2 ahb_hsize 3 ahb_haddr 16 ahb_hwdata 32 ahb_hrdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pin_order "$name\[$bit\]"
  }
}
lappend west_pin_order scan_en test_mode
for {set bit 0} {$bit < 9} {incr bit} {
  lappend west_pin_order "scan_in\[$bit\]" "scan_out\[$bit\]"
}
