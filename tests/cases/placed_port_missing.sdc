create_clock -name clk -period 937.5 [get_ports clk]

# AN INPUT DELAY ON A PORT THAT THE BLOCK LACKS, AND EVERY OTHER PORT WITHOUT A DELAY
set_input_delay -clock clk -max 470 [get_ports disp_instr_valid]
