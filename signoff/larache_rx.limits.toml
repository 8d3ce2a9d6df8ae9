kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# functional clocks
[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 10.1725
uncertainty_ns = [0.05, 0.3052]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 20.345
uncertainty_ns = [0.05, 0.6104]

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 40.69
uncertainty_ns = [0.05, 1.2207]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = "clk_fast"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional ports
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 5.0]

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput
[[goal]]
figure = "bench_search_cycles"
max = 524288

[[goal]]
figure = "bench_track_cycles"
max = 6400

# outline at 46% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5640000
