# Lopper-LSU targets, from the specification
kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells, as a ceiling on synthesis
cells = 100000

[limits]
ir_drop_pct = 2

# Crossings between clk and reg_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.25

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Dispatch, north
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Retire pointer and ROB squash, north
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Flush to the ROB, north
[[timing.port]]
name = ["flush_*"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Wakeup tags, west
[[timing.port]]
name = ["wake_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Issue grants, south
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Load and store physical addresses, south
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port, east, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan data in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and the core reset
[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged at SS, with each bank's own power added
[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.2

# Throughput and prediction latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 4.0

[[goal]]
figure = "bench_issue_peak"
min = 5

[[goal]]
figure = "bench_search_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_prediction_latency"
max = 5

# Outline at RTL freeze: 1.5:1 at 46% utilization of the frozen netlist (220.48 x 147.96 um die)
[[goal]]
figure = "die_area_um2"
max = 32650
