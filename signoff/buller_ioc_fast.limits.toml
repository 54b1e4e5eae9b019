# Buller-IOC sign-off limits, 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# Planned size: twice the corrected estimate of about 30,000 synthesized cells at 48 tracker entries
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# The stated 0.4 mW at 1.0625 GHz, scaled with the access rate to 1.2 GHz
macro_mw.fakeregfile_64x64 = 0.452

# Functional mode: ring_clk at 1.2 GHz, io_clk and cfg_clk divided by 2 and 4
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "io_clk"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 3.333333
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

# Sustained DMA throughput, one 64-byte line per io_clk cycle each way at 600 MHz, with the memory home's
# latency held in time (46 ring cycles)
[[goal]]
figure = "bench_write_gbps"
min = 38.4

[[goal]]
figure = "bench_read_gbps"
min = 38.4

[[goal]]
figure = "bench_mixed_gbps"
min = 38.4

# The outline of release 1.2, so that the grade takes the same place on the chip (171.072 x 106.920 um)
[[goal]]
figure = "die_area_um2"
max = 18300
