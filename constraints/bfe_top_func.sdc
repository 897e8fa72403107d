# bfe_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axil_clk -period 1818 -waveform {0 909} [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pin offset
# The axil_clk edge may reach its pin up to 50 ps before or after the clk edge
# reaches the corner pin. The crossings take that on top of their uncertainty,
# both ways and for setup and hold. Source latency would move the port budgets
# too, so an inter-clock uncertainty carries it, and that replaces the clocks'
# own.
set clock_pin_offset 50
set_clock_uncertainty -from clk -to axil_clk -setup [expr {27 + $clock_pin_offset}]
set_clock_uncertainty -from clk -to axil_clk -hold [expr {8 + $clock_pin_offset}]
set_clock_uncertainty -from axil_clk -to clk -setup [expr {27 + $clock_pin_offset}]
set_clock_uncertainty -from axil_clk -to clk -hold [expr {8 + $clock_pin_offset}]

# Test inputs
# Scan shift and test mode are off in functional operation, so shift paths and
# the reset bypass are timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have typical views only. Their Liberty is loaded only when the slices
# are timed flat, so the derate may find no cell here.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Heads
set head_inputs [get_ports {head_valid[*] head_data[*] head_last[*] head_handle[*]}]
set_input_delay {*}$core_outside -max 410 $head_inputs
set_input_delay {*}$core_outside -min 0 $head_inputs
set_output_delay {*}$core_outside -max 410 [get_ports {head_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {head_ready[*]}]

# Copies
set copy_outputs [get_ports {copy_valid[*] copy_data[*] copy_last[*] copy_handle[*] copy_port[*]}]
set_output_delay {*}$core_outside -max 455 $copy_outputs
set_output_delay {*}$core_outside -min 0 $copy_outputs
set_input_delay {*}$core_outside -max 455 [get_ports {copy_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {copy_ready[*]}]

# Releases
set release_outputs [get_ports {release_valid[*] release_handle[*]}]
set_output_delay {*}$core_outside -max 455 $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs
set_input_delay {*}$core_outside -max 455 [get_ports {release_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {release_ready[*]}]

# AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max 727 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 727 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Scan ports
set_input_delay {*}$core_outside -max 455 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and axil_rst_n are raw asynchronous inputs into the reset synchronizers.
# Their wire is bounded to one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# No launching clock, so the asynchronous resets have no hold check
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
