# Chip constraints for the block's timing views

# Core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2500.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 75.0 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8.0 [get_clocks fabric_clk]
set_propagated_clock [all_clocks]

# Block model
# The model's setup and hold arcs hold the block's clock tree and data paths with the 5% derates
# already applied, while its clock-to-output arcs are nominal and neither holds the clock
# uncertainty. The uncertainty is therefore set on the clocks above, and the derates only on the
# model's delay arcs, never on its checks.
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */miyakodori_pg]
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */miyakodori_pg]

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# South-edge streams
# Each budget counts from the arrival of the block's reference register, its late arrival for
# setup and its early arrival for hold, as the block's own timing counts it. The session sets
# core_early, core_late, fabric_early and fabric_late from the routed block's measurement.
set south_inputs [get_ports {quad_valid quad_data* quad_last frame_ready*}]
set south_outputs [get_ports {quad_ready frame_valid* frame_data* frame_last*}]
set_input_delay -clock core_clk -max [expr {$core_late + 300.0}] $south_inputs
set_input_delay -clock core_clk -min [expr {$core_early + 0.0}] $south_inputs
set_output_delay -clock core_clk -max [expr {300.0 - $core_early}] $south_outputs
set_output_delay -clock core_clk -min [expr {0.0 - $core_late}] $south_outputs

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay -clock fabric_clk -max [expr {$fabric_late + 1250.0}] $ahb_inputs
set_input_delay -clock fabric_clk -min [expr {$fabric_early + 0.0}] $ahb_inputs
set_output_delay -clock fabric_clk -max [expr {1250.0 - $fabric_early}] $ahb_outputs
set_output_delay -clock fabric_clk -min [expr {0.0 - $fabric_late}] $ahb_outputs
