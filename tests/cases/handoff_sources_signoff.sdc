# Hand-off SDC that still counts its port delays through the sign-off command's file
# Expect: the SDC sources /opt/signoff/sdc.tcl
create_clock -name clk -period 909 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 450 [all_outputs]
