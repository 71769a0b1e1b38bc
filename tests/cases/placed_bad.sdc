create_clock -name clk -period 937.5 [get_ports clk]

# A PORT THAT DOES NOT EXIST, AND AN OUTPUT LEFT WITHOUT A DELAY
set_input_delay -clock clk -max 470 [get_ports disp_valid]
set_output_delay -clock clk -max 330 [get_ports rf_rd_req]
