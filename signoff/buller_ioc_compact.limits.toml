# Buller-IOC sign-off limits, compact derivative of the 1.0625 GHz part

kind = "block"
kit = "asap7"

# Planned size: twice the corrected estimate of about 30,000 synthesized cells at 48 tracker entries
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 0.4

# Functional mode: ring_clk at 1.0625 GHz, io_clk and cfg_clk divided by 2 and 4
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "io_clk"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.010, 0.110]

# Scan shift: 200 MHz on the ring_clk pin, dividers bypassed
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Scan shift, where the constraints define the divided clocks: each gate passes every ring_clk edge
[[timing.clock]]
name = "io_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.055]
optional = true

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.110]
optional = true

# Ring in (west) and ring out (east): the next stop is a full hop away
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.5, 0.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.5, 0.5]

# I/O hub (south), on io_clk
[[timing.port]]
name = "io_*"
modes = ["func"]
input_ns = [0.75, 0.75]
output_ns = [0.75, 0.75]

# Register port (north), on cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [1.7, 1.7]
output_ns = [1.7, 1.7]

# Sustained DMA throughput, one 64-byte line per io_clk cycle each way
[[goal]]
figure = "bench_write_gbps"
min = 34.0

[[goal]]
figure = "bench_read_gbps"
min = 34.0

[[goal]]
figure = "bench_mixed_gbps"
min = 34.0

# The derivative chip's slot for each I/O stop, 160 x 100 um at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 16000
