# Routed design ECO

# Load the final design of the flow at both corners
source $::env(LEQ_VARS)
set ::env(RESULTS_DIR) $::env(LEQ_ECO)
source $::env(FLOW_HOME)/scripts/util.tcl
read_db $::env(LEQ_BASE)/6_final.odb
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_sdc $::env(LEQ_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the extracted wires
proc report_state {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(LEQ_ECO)/6_0_eco_$stage.spef
    read_spef $::env(LEQ_ECO)/6_0_eco_$stage.spef
    puts "eco: $stage setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Take the fillers out, so that new cells find room
remove_fillers
global_route -start_incremental

# Repair what misses on the extracted wires, and nothing else
# A routed design keeps every cell that meets its limits and timing, so the repairs run only
# where something fails, and setup repair changes a few cells at a time. Hold is repaired to
# half the flow's margin, which keeps a few picoseconds for sign-off's own extraction.
if {[sta::max_slew_check_slack] < 0 || [sta::max_capacitance_check_slack] < 0} {
    repair_design
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -few_cells
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
}
detailed_placement
check_placement -verbose

# Route what changed and fill again
global_route -end_incremental
detailed_route -output_drc $::env(LEQ_ECO)/6_0_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_state after

write_db $::env(LEQ_ECO)/6_1_fill.odb
write_sdc -no_timestamp $::env(LEQ_ECO)/6_1_fill.sdc
