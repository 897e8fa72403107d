# bfe_top scan shift mode (ps, fF)

# Clocks
# In shift the scan clock enters on both clock ports, so the AXI-domain chain
# shifts with the core chains.
create_clock -name scan_clk -period 10000 [get_ports {clk axil_clk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# The tester holds scan_en and test_mode at 1, and rst_n and axil_rst_n at 1,
# for the whole shift, as for bfe_slice: every flip-flop takes SI and no reset
# acts. With test_mode at 1 each reset synchronizer drives its tree from its
# pin, so a reset that moved during shift would clear the chains. The reset
# paths are timed in the functional mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_n axil_rst_n}]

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
set scan_outside [at_mean_arrival scan_clk]

# Port budgets
set shift_inputs [delete_from_list [all_inputs] [get_ports {clk axil_clk scan_en test_mode}]]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
