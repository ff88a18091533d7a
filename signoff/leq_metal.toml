# Release 1.4: release 1.3 with STATUS bit 15, made from its spare cells by new metal and vias alone
# The limits are the specification's, as for the earlier releases. The function is release 1.1's
# with the STATUS patches in eco/ on top, applied in the build folder.
include = "signoff/leq.limits.toml"
design = "eco/design_r14.json"
patience = 3
# cfg_clk is core_clk divided by two outside the block, edge-aligned
related_clocks = [["core_clk", "cfg_clk"]]


[files]
synth = "build/r14/synth/leq.v"
def = "build/flow/results/asap7/leq/r14/6_final.def"
gds = "build/flow/results/asap7/leq/r14/6_final.gds"

# Everything but the metal and vias that the change may use stays as release 1.3 has it
# The change joins spare cells of release 1.3 to existing nets, so the netlist and the logic
# change by design. It is routed on M1 to M4 with vias V1 to V3, and every other layer is held.
[frozen]
start = "build/flow/results/asap7/leq/r13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = []
reason = "a metal-only change: no cell is added, moved, resized or removed, the fill stays, and the change is routed on M1 to M4"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Scan ports in the functional mode: half a core period each way, so that
# no path from them can limit the functional clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]

# Shift mode: tester budget of 3 ns in and out on every port at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Register data bits above the widest field and the upper byte strobes are never read
[[allow]]
what = "unread_input"
names = ["axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no register has a field above bit 6, so only axil_wdata[6:0] and axil_wstrb[0] are used"

# Lane buffer pointers and flags between each lane clock and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.u_buffer.write_code"]
reason = "lane write pointer in a single-step code, one bit changes a step; u_write_code_sync takes it to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.u_buffer.read_code"]
reason = "core read pointer in a single-step code, one bit changes a step; u_read_code_sync takes it to the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.u_buffer.overflow_toggle"]
reason = "a lane overflow flips a level, which u_overflow_sync takes to core_clk, where its edge counts"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_open"]
reason = "the write side's gate open and reset released, a level that u_ready_sync takes to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.applied_enable"]
reason = "applied source enables, levels that change only at a drain point; u_enable_sync takes each to its lane clock"

# Buffer entries read on core_clk
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.u_buffer.g_entry[*].entry_data"]
to = ["g_lane[*].u_lane_rx.u_buffer.read_data"]
reason = "an entry is read only once the synchronized write pointer shows it written, so it is held stable two core edges before"

# Reset pins, each asserted asynchronously and released through a reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, released through u_core_reset_sync, and into each lane's read and write side synchronizers"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register reset, released through u_cfg_reset_sync"

[[crossing]]
scheme = "reset"
from = ["qdr_rst_n0", "qdr_rst_n1", "rld_rst_n0", "rld_rst_n1"]
modes = ["func"]
reason = "lane resets, each released through its lane's read and write side synchronizers"

# Supply feed points: a bump array of 16 um pads in five columns and four rows over the die,
# VDD and VSS in a checkerboard, about 38 x 30 um apart
# Each pad feeds the M9 straps of its own net that it covers, at three points along each strap.
[power]
sources.VDD = [
    ["M9", 17.56, 9.0], ["M9", 17.56, 15.0], ["M9", 17.56, 21.0], ["M9", 17.56, 69.0],
    ["M9", 17.56, 75.0], ["M9", 17.56, 81.0], ["M9", 49.96, 39.0], ["M9", 49.96, 45.0],
    ["M9", 49.96, 51.0], ["M9", 60.76, 39.0], ["M9", 60.76, 45.0], ["M9", 60.76, 51.0],
    ["M9", 49.96, 99.0], ["M9", 49.96, 105.0], ["M9", 49.96, 111.0], ["M9", 60.76, 99.0],
    ["M9", 60.76, 105.0], ["M9", 60.76, 111.0], ["M9", 93.16, 9.0], ["M9", 93.16, 15.0],
    ["M9", 93.16, 21.0], ["M9", 93.16, 69.0], ["M9", 93.16, 75.0], ["M9", 93.16, 81.0],
    ["M9", 125.56, 39.0], ["M9", 125.56, 45.0], ["M9", 125.56, 51.0], ["M9", 136.36, 39.0],
    ["M9", 136.36, 45.0], ["M9", 136.36, 51.0], ["M9", 125.56, 99.0], ["M9", 125.56, 105.0],
    ["M9", 125.56, 111.0], ["M9", 136.36, 99.0], ["M9", 136.36, 105.0], ["M9", 136.36, 111.0],
    ["M9", 168.76, 9.0], ["M9", 168.76, 15.0], ["M9", 168.76, 21.0], ["M9", 168.76, 69.0],
    ["M9", 168.76, 75.0], ["M9", 168.76, 81.0],
]
sources.VSS = [
    ["M9", 14.96, 39.0], ["M9", 14.96, 45.0], ["M9", 14.96, 51.0], ["M9", 25.76, 39.0],
    ["M9", 25.76, 45.0], ["M9", 25.76, 51.0], ["M9", 14.96, 99.0], ["M9", 14.96, 105.0],
    ["M9", 14.96, 111.0], ["M9", 25.76, 99.0], ["M9", 25.76, 105.0], ["M9", 25.76, 111.0],
    ["M9", 58.16, 9.0], ["M9", 58.16, 15.0], ["M9", 58.16, 21.0], ["M9", 58.16, 69.0],
    ["M9", 58.16, 75.0], ["M9", 58.16, 81.0], ["M9", 90.56, 39.0], ["M9", 90.56, 45.0],
    ["M9", 90.56, 51.0], ["M9", 101.36, 39.0], ["M9", 101.36, 45.0], ["M9", 101.36, 51.0],
    ["M9", 90.56, 99.0], ["M9", 90.56, 105.0], ["M9", 90.56, 111.0], ["M9", 101.36, 99.0],
    ["M9", 101.36, 105.0], ["M9", 101.36, 111.0], ["M9", 133.76, 9.0], ["M9", 133.76, 15.0],
    ["M9", 133.76, 21.0], ["M9", 133.76, 69.0], ["M9", 133.76, 75.0], ["M9", 133.76, 81.0],
    ["M9", 166.16, 39.0], ["M9", 166.16, 45.0], ["M9", 166.16, 51.0], ["M9", 176.96, 39.0],
    ["M9", 176.96, 45.0], ["M9", 176.96, 51.0], ["M9", 166.16, 99.0], ["M9", 166.16, 105.0],
    ["M9", 166.16, 111.0], ["M9", 176.96, 99.0], ["M9", 176.96, 105.0], ["M9", 176.96, 111.0],
]

# Add 0.5 mW to every SRAM for the drop analysis
# Each lane is named by at most every second key, so no legal workload writes a lane SRAM
# at full rate, and the workload gives the lane SRAMs 3.5 to 3.7 mW. The specification
# asks the grid to carry 4 mW per SRAM, so each is taken at its workload power plus 0.5 mW.
macro_mw.fakeregfile_128x64 = 0.5

# Size of the change, from the plan before the first insertion (Plan of the latency equalizer,
# section Release 1.4): no cell changes, and 61 nets of the change with about one neighbour each
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
