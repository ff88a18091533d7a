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
