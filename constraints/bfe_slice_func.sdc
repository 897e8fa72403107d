# bfe_slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test controls
# Scan shift and the reset bypass are off in functional operation. The shift
# mode times the scan paths with both held at 1.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The views script drops the clock port's driver, which a timing model would
# count into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Heads, north edge
set head_inputs [get_ports {head_valid head_data[*] head_last head_handle[*]}]
set_input_delay {*}$outside -max 560 $head_inputs
set_input_delay {*}$outside -min 0 $head_inputs
set_output_delay {*}$outside -max 560 [get_ports head_ready]
set_output_delay {*}$outside -min 0 [get_ports head_ready]

# Copies and release, south edge
set south_inputs [get_ports {copy_ready release_ready}]
set south_outputs [get_ports {copy_valid copy_data[*] copy_last copy_handle[*] copy_port[*] release_valid release_handle[*]}]
set_input_delay {*}$outside -max 450 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 450 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Configuration and events, west edge
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] stat_head stat_copy stat_drop stat_drop_reason[*] stat_noroute[*]}]
set_input_delay {*}$outside -max 450 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 450 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Test and reset, west edge
set test_inputs [get_ports {scan_en test_mode scan_in[*] rst_n}]
set_input_delay {*}$outside -max 450 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Raw reset
# rst_n reaches the reset synchronizer's first two flip-flops on their
# asynchronous clear (RESETN), unrelated to any clk edge. We bound that path to
# one clock period instead of timing it to an edge, and drop its removal check,
# because the synchronizer releases the reset tree on clk.
set async_clears [get_pins -hierarchical */RESETN]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to $async_clears
set_false_path -hold -from [get_ports rst_n] -to $async_clears
