# Shift mode timing of the ERRORS register ECO

# Load the ECO's layout with one corner's Liberty alone
# With both corners loaded, the tester's reference register is chosen at the slow corner's
# arrivals and then timed at the fast one, which misstates hold.
source $::env(LEQ_VARS)
read_db $::env(LEQ_R11)/6_1_fill.odb
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $::env(LEQ_CORNER)]
foreach library [concat $::env($libraries) $::env(LEQ_MACRO_LIB)] {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(LEQ_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(LEQ_R11)/6_0_errors_final.spef

# Report the worst paths, and fail on a miss that the ECO would have to repair
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "errors eco: shift at the $::env(LEQ_CORNER) corner, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
report_checks -path_delay min -format full_clock_expanded
if {$setup < 0 || $hold < 0} {
    puts "errors eco: MISS the shift mode fails on the ECO's layout at the $::env(LEQ_CORNER) corner"
    exit 1
}
