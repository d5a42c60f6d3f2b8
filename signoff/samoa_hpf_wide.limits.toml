# Samoa-HPF derivative W sign-off limits: derivative C-LP's limits with the
# hotness and successor tables in 256x256 macros.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7

[power]
# IR-drop analysis power per macro. No figure is given for a 256x256 macro,
# so each takes the larger of its two tables' rates by bit: four 256x64 at
# 3 mW (two 256x128 at 5 mW would give 10 mW).
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeregfile_128x64 = 2.5

# Clocks: setup uncertainty 3% of each period, hold 10 ps

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.0333]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.500
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.000
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.000
uncertainty_ns = [0.010, 0.300]

# Ports: near tier and cache controller, west edge, mclk

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "nt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# Ports: far tier, east edge, fclk

[[timing.port]]
name = "far_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.100]

# Ports: host events, north edge, hclk

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# Ports: APB, north edge, pclk

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.000]
output_ns = [0.0, 5.000]

# Throughput and verdict latency, printed by the workload run of the testbench

[[goal]]
figure = "bench_fclk_cycles_per_page"     # fclk cycles per 64 lines moved, sustained
max = 65.0

[[goal]]
figure = "bench_verdict_latency_mclk"     # worst host event, sampling edge to verdict
max = 10

# Outline of derivative C: a die area at least 18.6% smaller than release
# 1.0's 36,877 um2, about 66% core utilization with revision B's macro, tap
# and standard-cell area and a 2.16 um core margin

[[goal]]
figure = "die_area_um2"
max = 30000.0

# Workload power at TT: the 56 mW of macro power above (three 256x256 at
# 12 mW, eight staging macros at 2.5 mW), which sign-off adds to each macro's
# Liberty power, plus at most 30.8 mW of Liberty power, derivative C-LP's budget

[[goal]]
figure = "power_mw"
max = 86.8
