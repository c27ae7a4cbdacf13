# Khulna-IME sign-off, ECO 2

include = "signoff/ime.limits.toml"
design = "build/eco2/design.json"

# Flow run under build/flow
# ECO 2 is made on the final database of release 1.2's run main_eco1, and its netlist is proved against the
# synthesis of the copy with ECO 1's and ECO 2's patches.
[vars]
run = "main_eco2"
start = "main_eco1"

[files]
synth = "build/flow/eco2_synth/results/asap7/ime/base/1_2_yosys.v"
odb = "build/flow/$run/results/asap7/ime/base/6_final.odb"
gds = "build/flow/$run/results/asap7/ime/base/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/ime.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/ime.sdc"]

# Two-port regfile
# The Liberty is a run-time copy of the kit's (make views) with the clock-pin energy zeroed, so that the
# specification's 2.5 mW a macro stands alone. It has a typical view only, which serves every corner.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Single-port report RAM
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "build/views/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32.lib", fast = "build/views/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop after floorplan and stitches the chains after global placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous resets at the ports, each synchronized in its own domain by two flip-flops"

# Reset bypass in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset port straight to its domain's resets, as scan test requires"

# Handshake synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.copy_req", "u_cdc.copy_ack", "u_cdc.command_request", "u_cdc.command_ack", "u_cdc.status_request", "u_cdc.status_ack", "u_regs.config_pending"]
reason = "four-phase request and acknowledge of the shadow copy, the commands and the status return, and the pending bit"

# Qualified buses
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_fields", "u_cdc.command_release_held", "u_cdc.command_restart_held", "u_cdc.status_hold"]
reason = "configuration, command and status words held stable while their synchronized request or acknowledge loads them"

# Functional ports in shift
# Scan shift still clocks the functional port registers, so they keep their functional budgets.
[[timing.port]]
name = "re_*"
modes = ["shift"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "ce_*"
modes = ["shift"]
input_ns = [0.0, 0.497]
output_ns = [0.0, 0.497]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.63]
output_ns = [0.0, 1.63]

# Scan ports in func
# The scan inputs of the flip-flops are timed in every mode. Outside shift the scan ports keep the share of
# their chain's clock that they have in shift, 40% of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Supply feed points
# The M9 straps under the assumed bumps: each rail's bumps 50 um apart in rows 50 um apart, VSS 25 um east of VDD,
# a 16 um pad, three points a strap (scripts/power_sources.tcl on the floorplan; run it again when the outline
# changes).
[power]
sources.VDD = [["M9", 31.860, 17.000], ["M9", 31.860, 25.000], ["M9", 31.860, 33.000], ["M9", 25.380, 17.000], ["M9", 25.380, 25.000], ["M9", 25.380, 33.000], ["M9", 18.900, 17.000], ["M9", 18.900, 25.000], ["M9", 18.900, 33.000], ["M9", 31.860, 67.000], ["M9", 31.860, 75.000], ["M9", 31.860, 83.000], ["M9", 25.380, 67.000], ["M9", 25.380, 75.000], ["M9", 25.380, 83.000], ["M9", 18.900, 67.000], ["M9", 18.900, 75.000], ["M9", 18.900, 83.000], ["M9", 77.220, 17.000], ["M9", 77.220, 25.000], ["M9", 77.220, 33.000], ["M9", 70.740, 17.000], ["M9", 70.740, 25.000], ["M9", 70.740, 33.000], ["M9", 77.220, 67.000], ["M9", 77.220, 75.000], ["M9", 77.220, 83.000], ["M9", 70.740, 67.000], ["M9", 70.740, 75.000], ["M9", 70.740, 83.000], ["M9", 129.060, 17.000], ["M9", 129.060, 25.000], ["M9", 129.060, 33.000], ["M9", 122.580, 17.000], ["M9", 122.580, 25.000], ["M9", 122.580, 33.000], ["M9", 129.060, 67.000], ["M9", 129.060, 75.000], ["M9", 129.060, 83.000], ["M9", 122.580, 67.000], ["M9", 122.580, 75.000], ["M9", 122.580, 83.000], ["M9", 174.420, 17.000], ["M9", 174.420, 25.000], ["M9", 174.420, 33.000], ["M9", 167.940, 17.000], ["M9", 167.940, 25.000], ["M9", 167.940, 33.000], ["M9", 174.420, 67.000], ["M9", 174.420, 75.000], ["M9", 174.420, 83.000], ["M9", 167.940, 67.000], ["M9", 167.940, 75.000], ["M9", 167.940, 83.000]]
sources.VSS = [["M9", 54.540, 17.000], ["M9", 54.540, 25.000], ["M9", 54.540, 33.000], ["M9", 48.060, 17.000], ["M9", 48.060, 25.000], ["M9", 48.060, 33.000], ["M9", 54.540, 67.000], ["M9", 54.540, 75.000], ["M9", 54.540, 83.000], ["M9", 48.060, 67.000], ["M9", 48.060, 75.000], ["M9", 48.060, 83.000], ["M9", 106.380, 17.000], ["M9", 106.380, 25.000], ["M9", 106.380, 33.000], ["M9", 99.900, 17.000], ["M9", 99.900, 25.000], ["M9", 99.900, 33.000], ["M9", 93.420, 17.000], ["M9", 93.420, 25.000], ["M9", 93.420, 33.000], ["M9", 106.380, 67.000], ["M9", 106.380, 75.000], ["M9", 106.380, 83.000], ["M9", 99.900, 67.000], ["M9", 99.900, 75.000], ["M9", 99.900, 83.000], ["M9", 93.420, 67.000], ["M9", 93.420, 75.000], ["M9", 93.420, 83.000], ["M9", 151.740, 17.000], ["M9", 151.740, 25.000], ["M9", 151.740, 33.000], ["M9", 145.260, 17.000], ["M9", 145.260, 25.000], ["M9", 145.260, 33.000], ["M9", 151.740, 67.000], ["M9", 151.740, 75.000], ["M9", 151.740, 83.000], ["M9", 145.260, 67.000], ["M9", 145.260, 75.000], ["M9", 145.260, 83.000]]

# Unread register data bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field reaches above bit 23, so the top byte of write data is read by nothing"

# Constant register bits
# Each of these RTL register bits is only ever loaded with a constant 1, so synthesis removes it: the low bit
# of 2 ID + 1 in the Gold initialization pipeline (id_term, id_term_delayed and c_init), and the pair bit of the
# second SINR record, which is always 1.
[[retimed]]
registers = ["u_gold.id_term[0]", "u_gold.id_term_delayed[0]", "u_gold.c_init[0]", "sinr_rec1[16]"]
reason = "register bits loaded only with a constant 1, which synthesis removes"

# Stage-1 j bits of the input
[[retimed]]
registers = ["u_re_in.s1_j[*]"]
reason = "synthesis moves lane 0's phase select from ahead of the stage-1 j register to behind it, where it picks lane 1's bit or a register of look_j[0] named s1_j[0][1]"

# Frozen start: release 1.2's final database
# ECO 2 adds one gate ahead of the ready flip-flop's D and adds no flip-flop, so the clock tree keeps its sinks.
[frozen]
start = "build/flow/$start/results/asap7/ime/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]

# Release 1.2 area and power
# Release 1.2 (d2f2abb) had 9,830.1 um2 of standard cells and 37.174 mW of workload power.
[[goal]]
figure = "cell_area_um2"
max = 9832.0

[[goal]]
figure = "power_mw"
max = 37.25

# Cells of the change
# The specification's ECO 2 section derives the bound: the one gate of the patch. No cell of release 1.2 is
# resized, moved or removed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Slack of release 1.2
# Setup at SS and hold at both corners stay at least where release 1.2's sign-off read them (hold at SS 29.4 ps,
# here rounded down to 29 ps).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.012461

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.029

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010034
