# MODENA-RM receive redundancy manager, the specification's sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# about 105,000 synthesized cells planned; this ceiling is twice that
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.268]

[[timing.clock]]
name = "net_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# receive streams of networks A and B
[[timing.port]]
name = "rxa_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rxb_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# host read request and reply
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]

# microsecond time base
[[timing.port]]
name = "time_us*"
modes = ["func"]
input_ns = [0.0, 3.6]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# neighbours abut the block
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload
[[goal]]
figure = "bench_rx_bytes_per_cycle"
min = 7.9

[[goal]]
figure = "bench_port_read_cycles"
max = 8

[[goal]]
figure = "bench_context_rmw_cycles"
max = 4

# outline at RTL freeze: 5290 x 1322 um, the 4:1 strip under 7 mm2; it never grows
[[goal]]
figure = "die_area_um2"
max = 6993380
