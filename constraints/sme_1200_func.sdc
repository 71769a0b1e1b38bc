# Functional constraints of the 1.2 GHz grade: the 1.067 GHz part's, at a clk period of 833.3 ps, with the port
# budgets that keep the same share of the period, rounded up to 5 ps.
# CLOCKS
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# SCAN CONTROLS
# test_mode only takes the reset synchronizer out of the path for scan, so it is off in this mode.
set_case_analysis 0 [get_ports test_mode]
# scan_en only opens the gates in front of scan_out and the scan inputs of the flops, and it is static in this
# mode, as sign-off holds it. The flow holds it here too, so that no cell is sized for a path that only switches in
# shift mode, where the shift constraints time it at 10 ns in a session of their own.
set_case_analysis 0 [get_ports scan_en]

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

# GRF READ PORT
set grf_read_in [get_ports {rf_rd_data[*] rf_rd_gnt}]
set grf_read_out [get_ports {rf_rd_req rf_rd_addr[*]}]
set_input_delay {*}$core -max 375 $grf_read_in
set_input_delay {*}$core -min 0 $grf_read_in
set_output_delay {*}$core -max 295 $grf_read_out
set_output_delay {*}$core -min 0 $grf_read_out

# GRF WRITE PORT
set grf_write_in [get_ports rf_wr_ready]
set grf_write_out [get_ports {rf_wr_valid rf_wr_addr[*] rf_wr_half rf_wr_data[*]}]
set_input_delay {*}$core -max 375 $grf_write_in
set_input_delay {*}$core -min 0 $grf_write_in
set_output_delay {*}$core -max 335 $grf_write_out
set_output_delay {*}$core -min 0 $grf_write_out

# DISPATCHER PORT
set dispatch_in [get_ports {disp_valid disp_instr[*]}]
set dispatch_out [get_ports {disp_ready disp_idle}]
set_input_delay {*}$core -max 420 $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max 335 $dispatch_out
set_output_delay {*}$core -min 0 $dispatch_out

# AHB-LITE SLAVE
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# TEST PORTS
# Chain 0 holds the hclk flops, so its ends are timed on hclk. The scan controls reach both domains.
set test_core_in [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set test_core_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 420 $test_core_in
set_input_delay {*}$core -min 0 $test_core_in
set_output_delay {*}$core -max 335 $test_core_out
set_output_delay {*}$core -min 0 $test_core_out
set_input_delay {*}$fabric -max 420 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 335 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core -max 420 $test_controls
set_input_delay {*}$core -min 0 $test_controls
set_input_delay {*}$fabric -max 420 -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls

# CORE RESET
# rst_n is asynchronous and clears the first two flops of the reset synchronizer at once, and the synchronizer's
# next flop resolves it. One clk period of 833.3 ps bounds these paths, and the release is left to the synchronizer
# rather than checked for hold. Synthesis builds the test_mode bypass of the synchronizer with a consensus term, so
# the timer also follows rst_n through it to the handshake outputs disp_ready and disp_idle and the flops that read
# them, although with test_mode at 0 none of them depends on rst_n. The same bound covers those paths: to the two
# outputs it counts their output budget of 335 ps, which leaves 498.3 ps inside the block, and to the flops it
# leaves the whole period less their setup time.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 833.3
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The held fields of the register handshake (address, write flag and write data one way, read data the other) are
# loaded a full period of their own clock or more before the request or acknowledge that announces them, and are
# read only after that signal has passed a two-flop synchronizer, a period of the reading clock or more after its
# first flop took it. One hclk period bounds every path between the clocks, which keeps each field ahead of that
# read, and leaves room for ahb_hresetn's 1.25 ns into its synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 2500
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 2500
# The request's tag is not read behind the request's synchronizer: it passes a two-flop synchronizer of its own,
# and the core samples it once, at the edge where it performs the access. The tag toggles one hclk period (2.5 ns)
# before the request rises, so its first flop must hold the new tag by the first clk edge that can take the
# request. One clk period from the tag flop bounds its path, which leaves at least 2.5 ns less one clk period for
# the hclk skew between the tag and request flops and the request's shortest path; the hclk period of any mode is
# 2.5 ns or more.
set_max_delay -ignore_clock_latency -from [get_cells {u_ahb.reg_tag$*}] -to [get_cells {u_regs.u_tag_sync.meta$*}] 833.3
# The acknowledge's tag also passes a synchronizer of its own, and the slave compares it with its own tag at each
# hclk edge where the synchronized acknowledge is up. The core loads it a clk period before the acknowledge rises, so
# its first flop must hold it by the first hclk edge that can take the acknowledge, or the match, and the transfer,
# would wait an hclk cycle more than the interface states. 400 ps bounds its path, which leaves at least one clk
# period less 400 ps for the clk skew between the two flops and the acknowledge's shortest path.
set_max_delay -ignore_clock_latency -from [get_cells {u_regs.reg_ack_tag$*}] -to [get_cells {u_ahb.u_ack_tag_sync.meta$*}] 400
# The synchronizers' first stages may see any phase of the other clock, so no hold check applies across.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
