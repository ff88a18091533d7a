# ERRORS register ECO

# Load the release 1.0 layout
source $::env(LEQ_VARS)
set ::env(RESULTS_DIR) $::env(LEQ_R11)
source $::env(FLOW_HOME)/scripts/util.tcl
read_db $::env(LEQ_BASE)/6_final.odb
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_sdc $::env(LEQ_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Give the vias the kit's resistance before extraction
# The technology LEF gives them none, so the extraction would take every via as a short.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} [read $rc]] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $rc

# Time the extracted wires
proc report_state {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(LEQ_R11)/6_0_errors_$stage.spef
    read_spef $::env(LEQ_R11)/6_0_errors_$stage.spef
    puts "errors eco: $stage setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Take the fillers out, so that the new cells find free sites
remove_fillers
global_route -start_incremental

# Lock every cell of the 1.0 layout, so that only the new cells move
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}

# Net at a pin of a 1.0 cell
proc pin_net {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "errors eco: no cell $instance in the 1.0 layout"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "errors eco: $instance/$pin is not connected"
    }
    return $net
}

# Inverted output of a 1.0 register
# Synthesis keeps every register at the RTL's polarity, and the scan flops have QN alone.
proc register_inverted {name} {
    return [pin_net $name QN]
}

# New cell of the changed read logic, its output on a new net of the signal's name
# The cell is placed at the centre of the pins that it joins; legalisation then finds free sites.
set added {}
set created {}
set rewired {}
proc add_cell {name master inputs} {
    global added created rewired
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "u_csr.${name}_eco"]
    set output [odb::dbNet_create $block "u_csr.$name"]
    lappend created $output
    [$inst findITerm Y] connect $output
    set x 0
    set y 0
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend rewired $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "errors eco: net [$net getName] at u_csr.$name/$pin has no driver"
        }
        set location [[$driver getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    set count [expr {[llength $inputs] / 2}]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $output
}

# Move a register's data pin onto a new cell that takes its old data net
proc splice_data {register master name inputs} {
    global rewired
    set flop [[ord::get_db_block] findInst $register]
    set data [$flop findITerm D]
    set old [$data getNet]
    $data disconnect
    lappend rewired $old
    set new [add_cell $name $master [concat $inputs [list B $old]]]
    $data connect $new
    set inst [[ord::get_db_block] findInst "u_csr.${name}_eco"]
    $inst setLocation {*}[$flop getLocation]
    return $new
}

# Read of 0x0C at the edge that loads the read data, out of register reset
set read_address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend read_address [register_inverted "u_csr.read_address\[$bit\]\$_DFFE_PP_"]
}
set read_wait_n [register_inverted {u_csr.read_wait$_SDFF_PP0_}]
set cfg_rst_n [register_inverted {cfg_rst$_DFF_P_}]
set read_upper [add_cell errors_read_upper AND4x1_ASAP7_75t_R [list \
    A [lindex $read_address 4] B [lindex $read_address 5] C [lindex $read_address 6] D [lindex $read_address 7]]]
set read_word [add_cell errors_read_word NOR3x1_ASAP7_75t_R [list \
    A [lindex $read_address 2] B [lindex $read_address 3] C $read_wait_n]]
set read_lower [add_cell errors_read_lower AND3x1_ASAP7_75t_R [list \
    A [lindex $read_address 0] B [lindex $read_address 1] C $cfg_rst_n]]
set read_errors [add_cell errors_read AND3x4_ASAP7_75t_R [list \
    A $read_upper B $read_word C $read_lower]]

# Flag of each error counter, ORed into its read data bit
# A read of 0x0C selected nothing in 1.0, so its old read data is 0 and the OR adds the flag alone.
for {set counter 0} {$counter < 28} {incr counter} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits [register_inverted "u_csr.counter\[$counter\]\[$bit\]\$_DFFE_PP_"]
    }
    set groups {}
    foreach group {0 1 2} {
        set first [expr {5 * $group}]
        lappend groups [add_cell errors_zero_${counter}_$group AND5x1_ASAP7_75t_R [list \
            A [lindex $bits $first] B [lindex $bits [expr {$first + 1}]] C [lindex $bits [expr {$first + 2}]] \
            D [lindex $bits [expr {$first + 3}]] E [lindex $bits [expr {$first + 4}]]]]
    }
    set zero [add_cell errors_zero_$counter AND4x1_ASAP7_75t_R [list \
        A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $bits 15]]]
    set flag [add_cell errors_flag_$counter INVx1_ASAP7_75t_R [list A $zero]]
    splice_data "u_csr.axil_rdata\[$counter\]\$_DFFE_PP_" AO21x1_ASAP7_75t_R errors_data_$counter \
        [list A1 $flag A2 $read_errors]
}

# OKAY for a read of 0x0C
set read_mapped [add_cell errors_read_mapped INVx1_ASAP7_75t_R [list A $read_errors]]
splice_data {u_csr.axil_rresp[1]$_DFFE_PP_} AND2x2_ASAP7_75t_R errors_read_response [list A $read_mapped]

# OKAY for a write of 0x0C, taken as the write commits out of register reset
set write_address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend write_address [register_inverted "u_csr.write_address\[$bit\]\$_DFFE_PP_"]
}
set write_both [add_cell errors_write_both NOR2x1_ASAP7_75t_R [list \
    A [register_inverted {u_csr.aw_taken$_DFFE_PP_}] B [register_inverted {u_csr.w_taken$_DFFE_PP_}]]]
set write_word [add_cell errors_write_word NOR2x1_ASAP7_75t_R [list \
    A [lindex $write_address 2] B [lindex $write_address 3]]]
set write_upper [add_cell errors_write_upper AND4x1_ASAP7_75t_R [list \
    A [lindex $write_address 4] B [lindex $write_address 5] C [lindex $write_address 6] D [lindex $write_address 7]]]
set write_lower [add_cell errors_write_lower AND4x1_ASAP7_75t_R [list \
    A [lindex $write_address 0] B [lindex $write_address 1] \
    C [register_inverted {u_csr.axil_bvalid$_DFFE_PP_}] D $cfg_rst_n]]
set write_errors [add_cell errors_write AND4x1_ASAP7_75t_R [list \
    A $write_both B $write_word C $write_upper D $write_lower]]
set write_mapped [add_cell errors_write_mapped INVx1_ASAP7_75t_R [list A $write_errors]]
splice_data {u_csr.axil_bresp[1]$_DFFE_PP_} AND2x2_ASAP7_75t_R errors_write_response [list A $write_mapped]
set reconnected 0
foreach net [lsort -unique $rewired] {
    if {$net ni $created} {
        incr reconnected
    }
}
puts "errors eco: [llength $added] cells and [llength $created] nets added, $reconnected 1.0 nets reconnected"

# Legalise the new cells in free sites beside their places
detailed_placement
check_placement -verbose
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Route the changed nets again, then fill
foreach net [lsort -unique $rewired] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(LEQ_R11)/6_0_errors_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_state after

# Repair what the change broke in the functional mode, and route the repairs
# The new logic lies between registers, so the repair steps run only where something fails.
set broken [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0 \
    || [sta::max_slew_check_slack] < 0 || [sta::max_capacitance_check_slack] < 0}]
if {$broken} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(LEQ_R11)/6_0_errors_repair_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    report_state repaired
} else {
    puts "errors eco: nothing to repair in the functional mode"
}

write_db $::env(LEQ_R11)/6_1_fill.odb
write_sdc -no_timestamp $::env(LEQ_R11)/6_1_fill.sdc
