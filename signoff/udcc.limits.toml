# Chimneyswift-UDCC block limits, from the block implementation specification.
# Slow corner ss_100C_1v60 for setup, fast corner ff_n40C_1v95 for hold (kit defaults).

kind = "block"
kit = "sky130hd"
cells = 74000                          # ceiling: twice the planned 37,000 cells

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[routing]
top_layer = "met4"                     # signals on met1 to met4
top_supply_layer = "met5"              # met5 carries only the grid straps

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # per active SRAM

# Clocks: functional mode
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 12.5                       # 80.0 MHz pixel clock
uncertainty_ns = [0.05, 0.375]         # hold 50 ps, setup 3%

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0                       # 20 MHz register clock
uncertainty_ns = [0.05, 1.5]

# Clocks: scan shift mode, every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Pixel stream, 65% of the pixel clock outside the block
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Register port, 40% of the register clock outside the block
[[timing.port]]
name = ["reg_req", "reg_write", "reg_address*", "reg_write_data*", "reg_ack", "reg_read_data*", "reg_error"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Every other port in either mode, scan pins among them: 40% of its clock outside the block
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Sustained stream: 2 pixels a cycle at 80 MHz
[[goal]]
figure = "bench_mpixels_per_second"
min = 160.0

# Fixed pixel latency, in every run of the bench
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# Outline frozen with the RTL: the 2:1 core that 45% utilization gives the frozen design, with its die margin
[[goal]]
figure = "die_area_um2"
max = 9.59e6
