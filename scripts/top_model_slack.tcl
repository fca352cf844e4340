# Port slack through the block's timing model

source [file join [file dirname [info script]] session.tcl]

set corner [setting VIEW_CORNER]
set check [setting VIEW_CHECK]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1
puts "model port slack: $check at $corner through [setting VIEW_LIB]"

# Read the ports' driving cell and the block's model
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]] 0]
read_liberty [setting VIEW_LIB]
read_verilog [setting VIEW_NETLIST]
link_design miyakodori_pg_chip
if {[llength [get_cells -filter "ref_name == miyakodori_pg" *]] != 1} {
  error "model port slack: the block is not linked to its model"
}

# Take the reference register's arrivals that the routed block's session measured
set arrivals [open [setting VIEW_ARRIVALS]]
foreach line [split [read $arrivals] "\n"] {
  if {[regexp {^arrival (\S+) (\S+) mean \S+ early (\S+) late (\S+) } $line -> line_corner clock early late]} {
    if {$line_corner ne $corner} {
      error "model port slack: arrivals of $line_corner in a $corner session"
    }
    set [string map {_clk ""} $clock]_early $early
    set [string map {_clk ""} $clock]_late $late
    puts "model port slack: $clock counts from $early ps early, $late ps late"
  }
}
close $arrivals
read_sdc [setting VIEW_SDC]

# Write the slack of every south-edge and AHB-Lite port
set out [setting VIEW_OUT]
file mkdir $out
source [file join [file dirname [file normalize [info script]]] port_slack.tcl]
write_port_slacks $out/ports_$corner.txt $check {quad_* frame_* ahb_*} 1
report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 3 \
  -format full_clock_expanded > $out/paths_$corner.txt
puts "model port slack: done"
