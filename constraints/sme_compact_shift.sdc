# Scan shift constraints of the compact part, which equal the 1.067 GHz part's.
# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# SCAN CONTROLS
# scan shift mode: every flop takes its scan input, and rst_n bypasses the reset synchronizer
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays are derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE PORTS
# In this mode rst_n resets the core flops directly and is timed like any other input.
set core_in [get_ports {rst_n rf_rd_data[*] rf_rd_gnt rf_wr_ready disp_valid disp_instr[*] scan_en test_mode
  scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_out [get_ports {rf_rd_req rf_rd_addr[*] rf_wr_valid rf_wr_addr[*] rf_wr_half rf_wr_data[*] disp_ready disp_idle
  scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# FABRIC PORTS
# Chain 0 holds the hclk flops, so its ends are timed on hclk with the AHB ports.
set fabric_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hwdata[*] ahb_hready scan_in[0]}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[0]}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# CLOCK DOMAIN CROSSINGS
# The register handshake crosses as in functional mode, and the same bound of 2.5 ns holds for its paths.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 2500
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 2500
# The synchronizers' first stages may see any phase of the other clock, so no hold check applies across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
