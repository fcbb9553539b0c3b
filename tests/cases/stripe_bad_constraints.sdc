# Bad stripe constraints: no output delays, and an exception on a port
# that does not exist
create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 5.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_false_path -from [get_ports no_such_port]
