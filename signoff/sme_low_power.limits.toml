kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power.macro_mw]                  # SRAM power for IR analysis, at full rate
fakeregfile_128x64 = 2.5
fakeram7_64x256 = 4.0

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"                      # core clock, 1.067 GHz
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "hclk"                     # fabric clock, asynchronous to clk
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.028]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = "rf_rd_*"                  # GRF read: data and grant in, request out
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rf_wr_*"                  # GRF write port
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "disp_*"                   # dispatcher instruction port
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ahb_*"                    # AHB-Lite slave on hclk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"                        # any other port in functional mode
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.375]

# SCAN SHIFT PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_issue_interval_cycles"   # independent R = 8 packed instructions, steady state
max = 8.0

[[goal]]
figure = "bench_macs_per_cycle"          # recorded with the channel count

# OUTLINE OF THE COMPACT PART, KEPT
[[goal]]
figure = "die_area_um2"                  # 103.68 x 155.52 um: 1.5 times as tall as wide, about 64% starting utilization
max = 16130.0

# BLOCK POWER WITH GATED MACRO CLOCKS
[[goal]]
figure = "power_mw"                      # TT, workload, with the stated SRAM power; 28% below the compact part's 63.67
max = 46.0
