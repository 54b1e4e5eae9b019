# Buller-IOC sign-off configuration

include = "signoff/buller_ioc.limits.toml"
design = "design.json"

# io_clk and cfg_clk are gated from ring_clk and rise only on its edges
related_clocks = [["ring_clk", "io_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/buller_ioc.v"
def = "build/flow/orfs/results/asap7/buller_ioc/base/6_final.def"
gds = "build/flow/orfs/results/asap7/buller_ioc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
# The SDC sets 200 ps, a fifth of the ring_clk period, well inside the cells' 320 ps and the register files' 227 ps
max_slew_ns = 0.2

# Drivers and loads
# ring_clk comes from the chip's clock spine, whose last buffer is the strongest that sign-off allows
[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_R"

# Every other input is driven by a neighbour's port buffer, and every output sees such a buffer's input (0.5 fF)
# and about 25 um of wire at 0.17 fF/um
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Functional budgets that the specification leaves to the block
# The phase outputs are sampled on ring_clk by the hub and the register master, so they get the ring channels' split
[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# scan_en reaches every scan flip-flop and the three clock gates, so the block keeps about two thirds of the
# ring_clk period for its buffer tree. scan_in and scan_out take the same split.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Shift mode budgets
# The tester's pins and the chip's wiring to the scan ports get half of the 5 ns shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The other ports keep at least the ring channels' 500 ps, since the neighbouring blocks shift on the same ring_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register files
# The kit's fakeregfile_64x64 has a typical timing view only, so the SDC derates it by 10% and its figures are estimates
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout, and the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n", "rst_io_n", "rst_cfg_n"]
reason = "asynchronous resets, each taken through sync_2ff on ring_clk, which runs through every reset"

[[crossing]]
scheme = "static"
from = ["stop_id"]
reason = "strap that is stable from before the ring reset is released and changes only under it"

# Power and IR drop
[power]
workload = "test=workload"

# Each supply is fed only at points on its M9 straps, 50 um apart along each strap, where the chip grid lands.
# Placeholder points: they sit on the planned 190 x 122 um outline and must be moved onto the drawn M9 straps
# of each net once the die size and the grid are fixed.
sources.VDD = [
  ["M9", 25.0, 11.0], ["M9", 25.0, 61.0], ["M9", 25.0, 111.0],
  ["M9", 75.0, 11.0], ["M9", 75.0, 61.0], ["M9", 75.0, 111.0],
  ["M9", 125.0, 11.0], ["M9", 125.0, 61.0], ["M9", 125.0, 111.0],
  ["M9", 175.0, 11.0], ["M9", 175.0, 61.0], ["M9", 175.0, 111.0],
]
sources.VSS = [
  ["M9", 50.0, 11.0], ["M9", 50.0, 61.0], ["M9", 50.0, 111.0],
  ["M9", 100.0, 11.0], ["M9", 100.0, 61.0], ["M9", 100.0, 111.0],
  ["M9", 150.0, 11.0], ["M9", 150.0, 61.0], ["M9", 150.0, 111.0],
]
