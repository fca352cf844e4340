# Miyakodori-PG constraints

# Mode, from SIGNOFF_MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "miyakodori_pg.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Core clock, in ps as the ASAP7 libraries count
if {$mode eq "func"} {
    set core_period 740.7
    set core_setup_uncertainty 22.2
} else {
    set core_period 10000.0
    set core_setup_uncertainty 300.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Fabric clock
if {$mode eq "func"} {
    set fabric_period 2500.0
    set fabric_setup_uncertainty 75.0
} else {
    set fabric_period 10000.0
    set fabric_setup_uncertainty 300.0
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
#
# Functional mode holds scan_en and test_mode low, as the interface specification requires in use.
# Shift mode holds both high: scan_en selects the chains and opens the clock gates, and test_mode
# bypasses the reset synchronizers so that the tester drives the resets.
if {$mode eq "func"} {
    # Functional use: no shift, synchronizers in the reset path
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Scan shift: chains selected, reset synchronizers bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# South-edge streams
#
# The 300 ps budgets count from the mean clock arrival at the port registers, which leaves
# 740.7 - 22.2 - 300 = 418.5 ps inside the block. The datapath hub beside the south edge must be
# clocked with that same arrival at each corner, or the budget does not hold at the boundary.
set core_outside [at_mean_arrival core_clk]
set south_inputs [get_ports {quad_valid quad_data* quad_last frame_ready*}]
set south_outputs [get_ports {quad_ready frame_valid* frame_data* frame_last*}]
if {$mode eq "func"} {
    set south_budget 300.0
} else {
    set south_budget 2000.0
}
set_input_delay {*}$core_outside -max $south_budget $south_inputs
set_input_delay {*}$core_outside -min 0.0 $south_inputs
set_output_delay {*}$core_outside -max $south_budget $south_outputs
set_output_delay {*}$core_outside -min 0.0 $south_outputs

# Heads
#
# The heads' timing views carry their north pins. Each head lands those inputs in registers beside
# the pins and drives those outputs from registers beside the pins, and keeps 200 ps of the cycle
# for them. The top's strip registers therefore have 740.7 - 22.2 - 200 = 518.5 ps to reach the
# farthest head pin, or to take a head's answer, which the head's own constraints use as its input
# and output delay.

# AHB-Lite
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
if {$mode eq "func"} {
    set ahb_budget 1250.0
} else {
    set ahb_budget 2000.0
}
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Resets
#
# In functional mode both resets are asynchronous and reach only the reset synchronizers. Each
# keeps a bound of one period of its own clock, and no hold check, because its assertion has no
# relation to the clock. In shift mode test_mode routes each reset past its synchronizer as a
# synchronous input, so it is timed like the tester's other inputs.
if {$mode eq "func"} {
    # Asynchronous assertion: bounded by one core period, no hold relation to the clock
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    # Asynchronous assertion: no hold relation to the core clock
    set_false_path -hold -from [get_ports core_rst_n]
    # Asynchronous assertion: bounded by one fabric period, no hold relation to the clock
    set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
    # Asynchronous assertion: no hold relation to the fabric clock
    set_false_path -hold -from [get_ports fabric_rst_n]
} else {
    set_input_delay {*}$core_outside -max 2000.0 [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
    set_input_delay {*}$fabric_outside -max 2000.0 [get_ports fabric_rst_n]
    set_input_delay {*}$fabric_outside -min 0.0 [get_ports fabric_rst_n]
}

# Scan chains: 0 to 7 in the core clock, 8 in the fabric clock
#
# The tester shifts the chains only in shift mode. In functional mode the chain pins still join
# flops, so they keep a nominal 50 ps for the pin's driver or receiver and the rest of the cycle
# inside. Only the core chains' outputs, which cross the whole die, are cut in that mode.
if {$mode eq "func"} {
    set scan_budget 50.0
} else {
    set scan_budget 2000.0
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[8]}]
if {$mode eq "func"} {
    # Core chains end in head 7 at the east end and cross the die to the west edge, and the tester reads them only in shift mode
    set_false_path -to $core_scan_out
    # Each head's scan inputs feed only the scan input of the first flop of its chain, whose select is
    # scan_en, held at 0 in this mode; the chain trace of the project's scan check shows that structure.
    # The segments into the heads, from the top's lockup latches and from head to head, therefore carry
    # no functional path, and shift mode times them.
    set_false_path -to [get_pins u_head_*/scan_in*]
}

# Core and fabric crossing
#
# The bridge carries each access across by a toggle through a two-stage synchronizer with held
# data. Bounding every path between the clocks to one core period keeps the held data settled
# before the synchronized toggle is sampled on either side, and hold has no meaning between them.
# The paths keep this bound instead of clock groups, so that a long route across is still caught.
# Core to fabric: held data and toggle, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core: held data and toggle, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation from core to fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks: no hold relation from fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
