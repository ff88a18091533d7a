# Placed design checks and figures

# Load the placed design at both corners with the project's own constraints
# The flow's copy of the constraints is rewritten by the tool, so names that match
# nothing are only seen when the source file is read again.
source $::env(LEQ_VARS)
source $::env(FLOW_HOME)/scripts/util.tcl
read_db $::env(LEQ_RESULTS)/3_place.odb
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}
set figures [dict create]
proc fail {text} {
    upvar failures failures
    puts "check: FAIL $text"
    lappend failures $text
}

# Find unconstrained endpoints and unclocked registers
foreach {check option} {unconstrained -unconstrained_endpoints unclocked -no_clock} {
    with_output_to_variable text { check_setup -verbose $option }
    puts -nonewline $text
    if {[regexp {There (?:is|are) (\d+)} $text -> count] && $count > 0} {
        fail "$count $check endpoints or registers"
    }
}

# Check the macros: placed and fixed, inside the core, apart, in a row's orientation
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
dict set figures macros [llength $macros]

# Check that the placement is legal
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    fail "$violations placement violations"
}

# Check every supply pin and both grids
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open} {
    fail "$open supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}

# Count cells and area
set cells 0
set logic_cells 0
set cell_area 0
set macro_area 0
set tap_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr logic_cells
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / 1.0e6}]
set die [$block getDieArea]
dict set figures cells $cells
dict set figures placed_cells $logic_cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures macro_area_um2 [format %.1f $macro_area]
dict set figures core_um [list [expr {([$core xMax] - [$core xMin]) / 1000.0}] [expr {([$core yMax] - [$core yMin]) / 1000.0}]]
dict set figures die_um [list [expr {([$die xMax] - [$die xMin]) / 1000.0}] [expr {([$die yMax] - [$die yMin]) / 1000.0}]]
dict set figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Report timing at both corners, with the paths behind the worst slack
dict set figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
dict set figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
dict set figures setup_wns_fast_ps [format %.1f [worst_slack -max -corner fast]]
dict set figures hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
dict set figures hold_tns_fast_ps [format %.1f [total_negative_slack -min -corner fast]]
dict set figures setup_failing_endpoints [sta::endpoint_violation_count max]
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {fanout cap slew} \
    -format end > $::env(LEQ_TIMING)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    >> $::env(LEQ_TIMING)

# Write the layout and netlist for the later checks
write_def $::env(LEQ_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(LEQ_VERILOG)

# Estimate routing congestion by a global route
source $::env(FASTROUTE_TCL)
with_output_to_variable routes { global_route -allow_congestion -verbose }
if {[regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> horizontal vertical overflow]} {
    dict set figures global_route_overflow $overflow
} else {
    fail "no congestion report from the global route"
}
if {[regexp {Total wirelength: (\d+)} $routes -> length]} {
    dict set figures global_route_wire_um $length
}

# Write figures and verdict
set report [open $::env(LEQ_REPORT) w]
puts $report "\{"
dict for {key value} $figures {
    if {[llength $value] > 1} {
        puts $report "  \"$key\": \[[join $value {, }]\],"
    } else {
        puts $report "  \"$key\": $value,"
    }
}
puts $report "  \"failures\": \[[join [lmap text $failures {string cat \" $text \"}] {, }]\]"
puts $report "\}"
close $report
dict for {key value} $figures {
    puts "check: $key $value"
}
if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: placed design passes"
