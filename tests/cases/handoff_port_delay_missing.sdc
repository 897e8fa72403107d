# Hand-off SDC without the input delay of copy_ready
# Expect: ports without a delay: copy_ready
create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk -max 450 [delete_from_list [all_inputs] [get_ports {clk copy_ready}]]
set_output_delay -clock clk -max 450 [all_outputs]
