# Spare cell pool

# Load the release 1.1 layout
source $::env(LEQ_VARS)
set ::env(RESULTS_DIR) $::env(LEQ_R13)
source $::env(FLOW_HOME)/scripts/util.tcl
read_db $::env(LEQ_BASE)/6_final.odb
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_sdc $::env(LEQ_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source $::env(LEQ_SPARE_GROUPS)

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
    write_spef $::env(LEQ_R13)/6_0_spare_$stage.spef
    read_spef $::env(LEQ_R13)/6_0_spare_$stage.spef
    puts "spare: $stage setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Take the fillers out, so that the groups find free sites
remove_fillers
global_route -start_incremental
write_db $::env(LEQ_R13)/6_0_spare_unfilled.odb

# Lock every cell of release 1.1, so that only the spares move
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}

# Create each group at its centre, in three short rows
# Legalisation then moves every cell to the nearest free site, so a group stays within a few um.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set added {}
set created {}
foreach group $spare_groups {
    lassign $group name x y
    set members {}
    foreach kind [concat $spare_kinds $spare_ties] {
        set master [[ord::get_db] findMaster [lindex $kind 1]]
        if {$master eq "NULL"} {
            error "spare: no master [lindex $kind 1]"
        }
        set inst [odb::dbInst_create $block $master "${name}_[lindex $kind 0]"]
        lappend members $inst
        lappend added $inst
    }
    set offset {0 0 0}
    set row 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        set dx [lindex $offset $row]
        $inst setLocation [expr {round($x * 1000) - 1300 + $dx}] [expr {round($y * 1000) + ($row - 1) * $row_height}]
        $inst setPlacementStatus PLACED
        lset offset $row [expr {$dx + $width}]
        set row [expr {($row + 1) % 3}]
    }

    # Tie every input to its group's low ties
    foreach tie $spare_ties {
        lassign $tie kind master pin loads
        if {![llength $loads]} {
            continue
        }
        set net [odb::dbNet_create $block "${name}_[string map {tie_ {}} $kind]"]
        lappend created $net
        [[$block findInst "${name}_$kind"] findITerm $pin] connect $net
        foreach load $loads {
            lassign [split $load /] member member_pin
            [[$block findInst "${name}_$member"] findITerm $member_pin] connect $net
        }
    }
}
puts "spare: [llength $spare_groups] groups, [llength $added] cells and [llength $created] tie nets added"

# Legalise the groups in free sites beside their centres
detailed_placement
check_placement -verbose
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_connect
write_db $::env(LEQ_R13)/6_0_spare_placed.odb

# Measure how far legalisation spread each group
set spread 0.0
foreach group $spare_groups {
    lassign $group name x y
    foreach inst $added {
        if {![string match "${name}_*" [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
        set spread [expr {max($spread, $distance)}]
    }
}
puts "spare: farthest spare cell [format %.2f $spread] um from its group's centre"

# Keep the spares and their ties from every later step
foreach object [concat $added $created] {
    $object setDoNotTouch 1
}

# Route the tie nets, then fill
global_route -end_incremental
detailed_route -output_drc $::env(LEQ_R13)/6_0_spare_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(LEQ_R13)/6_0_spare_routed.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_state after

write_db $::env(LEQ_R13)/6_1_fill.odb
write_sdc -no_timestamp $::env(LEQ_R13)/6_1_fill.sdc
