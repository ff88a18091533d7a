# STATUS bit 15 in metal

# Load the release 1.3 layout
source $::env(LEQ_VARS)
set ::env(RESULTS_DIR) $::env(LEQ_R14)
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
    write_spef $::env(LEQ_R14)/6_0_status_$stage.spef
    read_spef $::env(LEQ_R14)/6_0_status_$stage.spef
    puts "status: $stage setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Hold the new routes to M2 to M4
# The change may use M1 to M4, and the incremental route takes these layers for every net
# that it reroutes, so the wires from V4 up stay as they are.
set_routing_layers -signal M2-M4
global_route -start_incremental

# Remember every cell's place and master, to prove that none changes
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Join each pin of the change to its net
# The pool and its tie nets are dont_touch, which bars any change to their connections, so the
# mark comes off for the edit and goes back on afterwards.
set change [open $::env(LEQ_STATUS_CHANGE)]
set touched {}
set created {}
set released {}
set joined 0
foreach line [split [read $change] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    lassign $line name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "status: no cell $name in the release 1.3 layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "status: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend created $net
    }
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend released $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
    incr joined
}
close $change
set touched [lsort -unique $touched]
puts "status: $joined pins joined, [llength $created] nets created, [llength $touched] nets to route"

# Check that no cell was added, moved, resized or removed
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        error "status: cell $name was added"
    }
    if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "status: cell $name was moved or resized"
    }
    incr count
}
if {$count != [dict size $cells]} {
    error "status: [expr {[dict size $cells] - $count}] cells were removed"
}
puts "status: all $count cells kept, each at its place and size"
write_db $::env(LEQ_R14)/6_0_status_joined.odb

# Route the touched nets again on M2 to M4
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(LEQ_R14)/6_0_status_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach object [lsort -unique $released] {
    $object setDoNotTouch 1
}
check_placement -verbose
write_db $::env(LEQ_R14)/6_0_status_routed.odb
report_state after

# The fill is release 1.3's, so the routed database is the fill step's
write_db $::env(LEQ_R14)/6_1_fill.odb
write_sdc -no_timestamp $::env(LEQ_R14)/6_1_fill.sdc
