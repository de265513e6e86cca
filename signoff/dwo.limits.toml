kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 84,000 cells
cells = 168000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 8 mW in every macro: the store's 3 mW is not separable by macro name
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0 }

# clocks by mode
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_msg"
modes = ["func", "idle"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = "pclk"
modes = ["func", "idle"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_msg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# environment of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# correlator bank, west
[[timing.port]]
name = "cor_*"
modes = ["func"]
input_ns = [0.0, 6.35]
output_ns = [0.0, 6.35]

# occultation data buffer, east
[[timing.port]]
name = "obuf_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# tracking link, north
[[timing.port]]
name = "trk_*"
modes = ["func", "idle"]
input_ns = [0.0, 12.2]
output_ns = [0.0, 12.2]

# bus, north
[[timing.port]]
name = "apb_*"
modes = ["func", "idle"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# outline at RTL freeze: 3,120 by 2,080 um, 55% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6490000

[[goal]]
figure = "bench_replay_cycles"
max = 400

[[goal]]
figure = "bench_ingest_stalls"
max = 0

[[goal]]
figure = "bench_span_latency_epochs"
max = 48

[[goal]]
figure = "bench_stops_smp"
min = 100

[[goal]]
figure = "bench_stops_msg"
min = 100

[[goal]]
figure = "bench_stops_pclk"
min = 100

[[goal]]
figure = "bench_stop_cycles"
max = 49999
