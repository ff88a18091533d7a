# Latency equalizer: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
# longest bound on a crossing: lane buffer data to its core read flop
max_delay_ns = 0.9

# clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028125]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.05625]

[[timing.clock]]
name = "qdr_rclk*"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.05625]

[[timing.clock]]
name = "rld_rclk*"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.05625]

# scan shift: one test clock on every clock pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# north: search core intake and result
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.030, 0.610]
output_ns = [0.030, 0.610]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.030, 0.610]

# east: table returns
[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.0, 0.420]

# west: AXI4-Lite on cfg_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# south: lanes, source-synchronous to their own rclk at the pin
[[timing.port]]
name = "qdr_rdata*"
modes = ["func"]
input_ns = [0.150, 0.900]
against = "pin"

[[timing.port]]
name = "qdr_rvalid*"
modes = ["func"]
input_ns = [0.150, 0.900]
against = "pin"

[[timing.port]]
name = "rld_rdata*"
modes = ["func"]
input_ns = [0.150, 0.900]
against = "pin"

[[timing.port]]
name = "rld_rvalid*"
modes = ["func"]
input_ns = [0.150, 0.900]
against = "pin"

# every port in every mode, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: one result per core cycle
[[goal]]
figure = "bench_mkeys_per_s"
min = 1066.6

# die outline of the frozen floorplan: 54% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 22825
