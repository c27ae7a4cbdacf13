# Khulna-IME limits from the specification
kind = "block"
kit = "asap7"

# twice the 50,000-cell estimate, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, at full activity
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x32 = 2.5

# crossings and asynchronous inputs
[timing]
max_delay_ns = 0.9042

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# RE input, west
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

# channel-estimate write port, north
[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.497]
output_ns = [0.0, 0.497]

# SINR reports, east
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

# register port, south
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.63]
output_ns = [0.0, 1.63]

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# REs accepted per cycle, first to last accepted beat of the workload
# The block has one covariance lane, the count nearest the size estimate at trial synthesis, so the input
# takes one RE per cycle, as the requirements accept for one lane.
[[goal]]
figure = "bench_re_per_cycle"
min = 1.0

# cycles per SINR pair in the workload, the balanced worst case for the lane count
[[goal]]
figure = "bench_cycles_per_sinr_pair"
max = 8.0

# outline fixed at RTL freeze
# A 3:2 die at 56% starting utilization, derived from the one-lane netlist frozen at a067131:
# 181.44 x 120.96 um.
[[goal]]
figure = "die_area_um2"
max = 21947.0
