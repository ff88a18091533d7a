# Clock tree completion

# Latency of a pin's rising clock edge, midway between early and late
proc clock_latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean_latency {pins scene} {
    set values {}
    foreach pin $pins {
        set value [clock_latency $pin $scene]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Find the register whose output reaches a pin through buffers and inverters
proc driving_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Cost of a macro clock arrival against its target, where late costs more than early
# An arrival ahead of the floor costs four times more again for each ps.
proc arrival_cost {arrival target {floor ""}} {
    set early [expr {$target - $arrival}]
    set cost [expr {$early >= 0 ? $early : -1.5 * $early}]
    if {$floor ne "" && $arrival < $floor} {
        set cost [expr {$cost + 4.0 * ($floor - $arrival)}]
    }
    return $cost
}

# Connect a gate's clock pin to a tree net through a new buffer beside the net's driver
proc hang_gate {block clock_pin net cell place} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "bank_clock_buffer_[[$clock_pin getInst] getId]"]
    set x [ord::microns_to_dbu [lindex $place 0]]
    set y [ord::microns_to_dbu [lindex $place 1]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "bank_clock_[[$clock_pin getInst] getId]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    return $buffer
}

proc unhang_gate {block clock_pin buffer} {
    set output [[$buffer findITerm Y] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc inst_location {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put a trunk buffer behind the root of the core_clk tree, ahead of all its registers
# The bank gates hang on the root net above it, so that the macros can be clocked well
# ahead of their registers even at the ends of the die. The root then drives little.
set port_net [[$block findBTerm core_clk] getNet]
set root ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
set root_net [[$root findITerm Y] getNet]
set trunk [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$root_net getName]] \
    -location [inst_location $root] -buffer_name core_clock_trunk_buffer -net_name core_clock_trunk]
set_dont_touch $trunk
estimate_parasitics -placement

# Collect the nets of the core_clk tree above its gates, with their drivers' latency
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set place [list [ord::dbu_to_microns [lindex [[$block findBTerm core_clk] getFirstPinLocation] 1]] \
            [ord::dbu_to_microns [lindex [[$block findBTerm core_clk] getFirstPinLocation] 2]]]
        set latency 0.0
    } else {
        set place [inst_location [$driver getInst]]
        set latency [clock_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    }
    if {$driver ne "" || $::env(LEQ_MACRO_PORT_NET)} {
        lappend tree_nets [list $net $latency $place]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
            lappend pending $out
        }
    }
}
puts "cts: core_clk tree has [llength $tree_nets] nets above the registers"

# Give each bank gate a strong output beside its macros, and each macro clock pin a buffer
# The macro clock pins are heavy (25 fF), and the gate drives three of them, so the gate is
# sized up, moved to the middle of the three pins, and a buffer beside each pin keeps the
# slew there low.
set gate_file [open $::env(RESULTS_DIR)/4_bank_gates.txt]
set gates [split [string trim [read $gate_file]] \n]
close $gate_file
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set macro_terms [dict create]
foreach gate $gates {
    set inst [$block findInst [lindex $gate 0]]
    $inst swapMaster $strong_gate
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} continue
        dict lappend macro_terms [lindex $gate 0] $iterm
        set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -location $location \
            -buffer_name macro_clock_buffer -net_name macro_clock]
        set_dont_touch $buffer
    }
    set count [llength [dict get $macro_terms [lindex $gate 0]]]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
estimate_parasitics -placement

# Hang each bank gate on the tree, so that its macros are clocked ahead of their input registers
# The input registers launch at the macro's pins a lead after its clock edge, which covers the
# macro's hold time and leaves the read data more of the cycle. Where a layout sets a floor, an
# arrival more than that far ahead of the core_clk registers' mean is costly. A gate hung on the
# port's own net came out 35 to 45 ps earlier in the routed layout than the estimate here, so a
# layout may keep gates off that net.
set macro_lead $::env(LEQ_MACRO_LEAD)
set floor ""
if {$::env(LEQ_MACRO_FLOOR) ne ""} {
    set register_sample {}
    set index 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[incr index] % 25 == 0} {
            lappend register_sample $pin
        }
    }
    set floor [expr {[mean_latency $register_sample slow] - $::env(LEQ_MACRO_FLOOR)}]
    puts "cts: macro clock floor [format %.1f $floor] ps"
}
set report [open $::env(REPORTS_DIR)/4_bank_gates.rpt w]
puts $report [format "%-50s %8s %8s %8s %8s" gate registers target macro lead]
foreach gate $gates {
    set name [lindex $gate 0]
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set macro_pins {}
    set registers {}
    foreach iterm [dict get $macro_terms $name] {
        set macro [$iterm getInst]
        set port [[$iterm getMTerm] getName]
        lappend macro_pins [get_pins [$macro getName]/$port]
        set prefix [expr {$port eq "wclk" ? "w" : "r"}]
        foreach input [$macro getITerms] {
            set input_name [[$input getMTerm] getName]
            if {![regexp "^${prefix}(en|addr|data)_in" $input_name]} continue
            set register [driving_register $input]
            if {$register ne ""} {
                dict set registers [$register getName] [get_pins [$register getName]/CLK]
            }
        }
    }
    set register_latency [mean_latency [dict values $registers] slow]
    set target [expr {$register_latency - $macro_lead}]

    # Try tree nets, each through a buffer of its own beside the net's driver
    # The buffer keeps the long wire to the gate off the tree, and its size sets the delay.
    set here [inst_location $inst]
    set options {}
    foreach entry $tree_nets {
        lassign $entry net latency place
        set gap [distance $here $place]
        if {$gap > 150.0} continue
        foreach {cell delay} {BUFx4_ASAP7_75t_L 45.0 BUFx8_ASAP7_75t_L 35.0 BUFx12f_ASAP7_75t_L 30.0} {
            lappend options [list $net $latency $place $cell $delay $gap]
        }
    }
    set offsets {}
    set best ""
    set best_cost 1e9
    for {set tried 0} {$tried < 10 && [llength $options]} {incr tried} {
        set offset [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / [llength $offsets] : 80.0}]
        set ranked [lsort -real -index 0 [lmap option $options {
            lassign $option net latency place cell delay gap
            list [arrival_cost [expr {$latency + $delay + 0.3 * $gap + $offset}] $target $floor] $option
        }]]
        set option [lindex $ranked 0 1]
        set options [lmap item [lrange $ranked 1 end] { lindex $item 1 }]
        lassign $option net latency place cell delay gap
        set buffer [hang_gate $block $clock_pin $net $cell $place]
        estimate_parasitics -placement
        set arrival [mean_latency $macro_pins slow]
        lappend offsets [expr {$arrival - $latency - $delay - 0.3 * $gap}]
        set cost [arrival_cost $arrival $target $floor]
        if {$cost < $best_cost} {
            set best $option
            set best_cost $cost
        }
        unhang_gate $block $clock_pin $buffer
    }
    if {$best eq ""} {
        error "cts: no tree net near $name"
    }
    lassign $best net latency place cell
    set buffer [hang_gate $block $clock_pin $net $cell $place]
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
    set arrival [mean_latency $macro_pins slow]
    set lead [expr {$register_latency - $arrival}]
    puts $report [format "%-50s %8d %8.1f %8.1f %8.1f" $name [dict size $registers] $target $arrival $lead]
}
close $report

# Delay the cfg_clk tree to the core_clk tree's latency
# The two clocks are timed together as one domain, so their registers must see aligned edges.
# The chain stands between the port and the tree's root buffer.
set core_sample {}
set index 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[incr index] % 25 == 0} {
        lappend core_sample $pin
    }
}
set cfg_pins [all_registers -clock cfg_clk -clock_pins]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set core_latency [mean_latency $core_sample slow]
set cfg_latency [mean_latency $cfg_pins slow]
puts "cts: core_clk registers at [format %.1f $core_latency] ps, cfg_clk registers at [format %.1f $cfg_latency] ps"
set chain_delay {BUFx2_ASAP7_75t_L 15.0 HB1xp67_ASAP7_75t_R 26.0 HB2xp67_ASAP7_75t_R 47.0 HB3xp67_ASAP7_75t_R 70.0 HB4xp67_ASAP7_75t_R 93.0}
for {set count 0} {$count < 16 && $core_latency - $cfg_latency > 8.0} {incr count} {
    set cell BUFx2_ASAP7_75t_L
    dict for {name delay} $chain_delay {
        if {$delay <= $core_latency - $cfg_latency + 5.0} {
            set cell $name
        }
    }
    set buffer [insert_buffer -buffer_cell $cell -net $cfg_net -buffer_name cfg_clock_delay_buffer -net_name cfg_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set cfg_latency [mean_latency $cfg_pins slow]
}
set fast_gap [expr {[mean_latency $core_sample fast] - [mean_latency $cfg_pins fast]}]
puts "cts: cfg_clk delayed by $count cells to [format %.1f $cfg_latency] ps, [format %.1f $fast_gap] ps from core_clk at the fast corner"

# Delay each lane tree toward the core_clk registers, where a layout sets the gap
# In shift mode one scan clock drives every tree, so a short lane tree widens that domain's
# skew. A cell at the port drives the long wire to the tree's root, so each candidate is tried.
# The least delay that reaches the gap is kept, else the most that keeps the lane registers ahead
# of the core_clk registers, and the next cell is tried after it.
proc remove_chain_buffer {block buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

if {$::env(LEQ_LANE_GAP) ne ""} {
    set lane_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
    foreach port {qdr_rclk0 qdr_rclk1 rld_rclk0 rld_rclk1} {
        set lane_sample {}
        set index 0
        foreach pin [all_registers -clock $port -clock_pins] {
            if {[incr index] % 10 == 0} {
                lappend lane_sample $pin
            }
        }
        set lane_latency [mean_latency $lane_sample slow]
        set start $lane_latency
        set count 0
        set kept {}
        while {$count < 6 && $core_latency - $lane_latency > $::env(LEQ_LANE_GAP)} {
            set lane_net [[$block findBTerm $port] getNet]
            set best ""
            set reach ""
            foreach cell $lane_cells {
                set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$lane_net getName]] \
                    -buffer_name ${port}_delay_buffer -net_name ${port}_delay]
                estimate_parasitics -placement
                set latency [mean_latency $lane_sample slow]
                remove_chain_buffer $block [$block findInst [get_full_name $buffer]]
                estimate_parasitics -placement
                if {$latency > $core_latency} continue
                if {$core_latency - $latency <= $::env(LEQ_LANE_GAP) && ($reach eq "" || $latency < [lindex $reach 1])} {
                    set reach [list $cell $latency]
                }
                if {$best eq "" || $latency > [lindex $best 1]} {
                    set best [list $cell $latency]
                }
            }
            if {$reach ne ""} {
                set best $reach
            }
            if {$best eq ""} break
            lappend kept [insert_buffer -buffer_cell [lindex $best 0] -net [get_nets [$lane_net getName]] \
                -buffer_name ${port}_delay_buffer -net_name ${port}_delay]
            estimate_parasitics -placement
            set lane_latency [mean_latency $lane_sample slow]
            incr count
        }
        foreach buffer $kept {
            set_dont_touch $buffer
        }
        puts "cts: $port registers at [format %.1f $start] ps, delayed by $count cells to [format %.1f $lane_latency] ps"
    }
}

# Time again with port budgets that follow the tree
# The flow's constraints are the functional ones with scan_en left free, so that shift
# paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(LEQ_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put a hold delay chain on each lane input ahead of its input buffer
# Lane data changes 150 ps after rclk at the pin, and the lane tree is longer than that.
# One chain ahead of the fanout to the buffer entries serves all eight of them.
set lane_ports {}
foreach lane {qdr0 qdr1 rld0 rld1} {
    regexp {([a-z]+)([0-9])} $lane -> kind index
    foreach port [get_ports "${kind}_rvalid$index ${kind}_rdata$index\[*\]"] {
        lappend lane_ports $port
    }
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set input_buffers {}
foreach port $lane_ports {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1} {
        lappend input_buffers $loads
    }
}
set cell_delay {HB1xp67_ASAP7_75t_R 15.0 HB2xp67_ASAP7_75t_R 25.0 HB3xp67_ASAP7_75t_R 35.0 HB4xp67_ASAP7_75t_R 45.0}
set chained 0
for {set round 0} {$round < 4} {incr round} {
    set inserted {}
    foreach input $input_buffers {
        set output [get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"]
        set slack [get_property $output slack_min]
        set need [expr {$hold_margin - $slack}]
        if {$need <= 0} continue
        set cell HB1xp67_ASAP7_75t_R
        dict for {name delay} $cell_delay {
            if {$delay <= $need + 5.0} {
                set cell $name
            }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $input -buffer_name lane_hold_buffer -net_name lane_hold]
        set_dont_touch $buffer
        lappend inserted [list $output $slack $cell]
        incr chained
    }
    if {![llength $inserted]} break
    estimate_parasitics -placement
    set gains {}
    foreach item $inserted {
        lassign $item output slack cell
        dict lappend gains $cell [expr {[get_property $output slack_min] - $slack}]
    }
    dict for {cell values} $gains {
        dict set cell_delay $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts "cts: lane hold round $round added [llength $inserted] cells, delays $cell_delay"
}
puts "cts: $chained hold delay cells on [llength $lane_ports] lane inputs"

# Repair setup and hold on the finished trees
repair_timing_helper

# Spread the strong buffers at the core_clk root over several grid straps
# Left together they share one rail segment, whose static drop then exceeds the limit.
set root_cluster [get_cells {core_clock_trunk_buffer* bank_clock_buffer_* clkbuf_0_core_clk*}]
set_placement_padding -instances $root_cluster -left 24 -right 24
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min
report_worst_slack -max
