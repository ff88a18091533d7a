# Layout constraints
# Times in ps, capacitance in fF.

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Free the scan enable, so that layout times and repairs the shift paths too
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# Pad the hold of inputs on the core, register and scan clocks
# Shift mode launches every input at 0 ps from the mean of all registers. Against the
# functional budgets that is about 25 ps earlier at these registers, and 35 ps earlier for the
# north inputs, whose functional minimum is 30 ps. The flow's hold margin covers the rest, and
# a larger pad on the north inputs costs setup on their 300 ps paths. The lane inputs have hold
# chains of their own and launch later in shift mode.
set hold_pad 25
set north_pad 35
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {30 - $north_pad}] [get_ports {req_valid req_key[*] req_mask[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$hold_pad}] [get_ports {tbl_valid0 tbl_valid1 tbl_data0[*] tbl_data1[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min [expr {-$hold_pad}] [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set chain_clocks {core_clk core_clk core_clk cfg_clk qdr_rclk0 qdr_rclk1 rld_rclk0 rld_rclk1}
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set_input_delay {*}[at_mean_arrival $chain_clock] -min [expr {-$hold_pad}] [get_ports "scan_in\[$chain\]"]
}

# Hold each Gray pointer bit to a tight bound in layout
# The first synchronizer stage sits in a fence beside its pointer register (flow/gray_groups.tcl),
# and the fastest bit takes about 100 ps at SS (clock to QN and one inverter). A layout bound of
# 180 ps makes timing repair shorten any bit that would widen the bus's spread towards the
# specification's 150 ps. Sign-off keeps the specification's 600 ps per bit.
set gray_layout_bound 180
foreach lane {0 1 2 3} {
    set buffer "g_lane\[$lane\].u_lane_rx.u_buffer"
    set_max_delay $gray_layout_bound -ignore_clock_latency -from [get_cells "$buffer.write_code*"] \
        -to [get_cells "$buffer.u_write_code_sync.sync_stage1*"]
    set_max_delay $gray_layout_bound -ignore_clock_latency -from [get_cells "$buffer.read_code*"] \
        -to [get_cells "$buffer.u_read_code_sync.sync_stage1*"]
}
