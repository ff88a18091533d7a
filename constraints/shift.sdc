# Scan shift mode
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# Test clock on every clock pin
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk qdr_rclk0 qdr_rclk1 rld_rclk0 rld_rclk1}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much
# Their Liberty view is typical only, so it stands for both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Tester timing at every other port
set tester [at_mean_arrival scan_clk]
set test_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend test_inputs $port
    }
}
set_input_delay {*}$tester -max 3000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Hold every reset pin inactive, as the tester does through shift
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n qdr_rst_n0 qdr_rst_n1 rld_rst_n0 rld_rst_n1}]

# Leave hold out on the lane crossings, as in the functional mode
# Shift mode puts the lane and core trees on one clock, so the functional paths across each
# lane buffer are timed here. Only the data pins are left out, so that the scan paths into
# the same flops keep their hold checks. These are paths inside scan_clk, and they are false
# because every flop named below is a scan flop whose SE pin is on the scan_en tree: with
# scan_en at 1 it loads its scan input and never samples D. The scan shift simulation of the
# final netlist (own-scan) shifts through every chain and checks that each of these flops
# holds its chain bit.
foreach lane {0 1 2 3} {
    set receiver "g_lane\[$lane\].u_lane_rx"
    set core_sync [get_pins "$receiver.u_buffer.u_write_code_sync.sync_stage1*/D $receiver.u_ready_sync.sync_stage1*/D $receiver.u_buffer.u_overflow_sync.sync_stage1*/D"]
    set lane_sync [get_pins "$receiver.u_buffer.u_read_code_sync.sync_stage1*/D $receiver.u_enable_sync.sync_stage1*/D"]
    set read_flop [get_pins "$receiver.u_buffer.read_data*/D"]

    # Leave hold out from the buffer entries to the core read flop
    set_false_path -hold -from [get_cells "$receiver.u_buffer.g_entry*.entry_*"] -to $read_flop
    # Leave hold out on the write side's pointer, ready and overflow into their synchronizers
    set_false_path -hold -to $core_sync
    # Leave hold out on the read pointer and source enable into the write side's synchronizers
    set_false_path -hold -to $lane_sync
}
