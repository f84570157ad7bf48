kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the 30,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

[timing]
max_slew_ns = 0.8                  # maximum transition on core nets, extended-temperature qualification
max_delay_ns = 6.5                 # longest bound on a crossing or an asynchronous input, under the 150 MHz period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func_150"]
period_ns = 6.667                  # 150 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.06, 0.25]      # hold margin of the extended-temperature qualification

[[timing.clock]]
name = "clk_ring"
modes = ["func_150"]
period_ns = 50.0                   # register ring, 20 MHz, asynchronous to the core
uncertainty_ns = [0.06, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.06, 0.25]

# PORTS
[[timing.port]]
name = "ras_*"                     # rasterizer, across a channel
modes = ["func_150"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = "fmt_*"                     # DMD formatter, abutted
modes = ["func_150"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10

[[timing.port]]
name = "ring_*"                    # register ring, next slice
modes = ["func_150"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
load_ff = 20

[[timing.port]]
name = "*"                         # tester, during scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_frame_cycles"      # workload: 3,072 words plus at most 64 write slots
min = 3072
max = 3136

[[goal]]
figure = "bench_max_request_latency"   # block request to first mirror word, no write contention
max = 9

[[goal]]
figure = "die_area_um2"            # L outline with sixteen 256x64 window macros, 1,940 x 2,730 um at 100 um channels, 52% starting utilization or the floor on W
max = 5300000

[[goal]]
figure = "power_mw"                # workload at typical, at the signed-off period
max = 46.0

[[goal]]
figure = "cell_area_um2"           # standard cells: release 1.4's B plus the read muxes, spares and longer buses
max = 880000
