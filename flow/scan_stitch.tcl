# Scan chain stitching

# Place once without timing when the pins were fixed at the floorplan
# The flow skips its own first placement then, and chains are ordered by location.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    puts "scan: $unplaced cells unplaced, running a first global placement"
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set input [$gate findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the flop whose output reaches a data pin, through buffers and inverters
proc driving_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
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

# Sort the scan flops into domains
set chains_of {core_clk {0 1 2} cfg_clk 3 qdr_rclk0 4 qdr_rclk1 5 rld_rclk0 6 rld_rclk1 7}
set domain_of [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of $port]} {
        error "scan: [$inst getName] is clocked from '$port', which has no chain"
    }
    dict set domain_of $inst $port
    dict lappend flops $port $inst
}

# Find each synchronizer's first stage and the stage behind it
# A chain must pass straight from a first stage to its second, so that the first stage
# feeds nothing else and no chain ends on it.
# cfg_clk and core_clk are timed together, so no synchronizer stands between them.
set family {cfg_clk core_clk}
set second_of [dict create]
foreach inst [dict keys $domain_of] {
    set source [driving_flop [$inst findITerm D]]
    if {$source eq "" || ![dict exists $domain_of $source]} continue
    set from [dict get $domain_of $source]
    set to [dict get $domain_of $inst]
    if {[dict exists $family $from]} {
        set from [dict get $family $from]
    }
    if {[dict exists $family $to]} {
        set to [dict get $family $to]
    }
    if {$from ne $to} {
        dict set first $inst 1
    }
}
foreach inst [dict keys $domain_of] {
    set source [driving_flop [$inst findITerm D]]
    if {$source ne "" && [info exists first] && [dict exists $first $source]} {
        dict set second_of $source $inst
    }
}
puts "scan: [dict size $second_of] synchronizer first stages"

# Order a domain's flops along rows of the die, west to east and back
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Move each second stage right behind its first stage
proc pair_stages {order second_of} {
    set seconds [dict values $second_of]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $second_of $inst]} {
            lappend result [dict get $second_of $inst]
        }
    }
    return $result
}

# Connect a pin to a port's net
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Take a scan output off the constant that the RTL ties it to
proc free_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return $bterm
    }
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
    return $bterm
}

# Stitch the chains and list their flops in shift order
# Each scan flop has only an inverting output, so a chain inverts once for each flop.
set strip [ord::microns_to_dbu 10.0]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {port chains} $chains_of {
    if {![dict exists $flops $port]} {
        error "scan: no scan flops on $port"
    }
    set order [pair_stages [serpentine [dict get $flops $port] $strip] $second_of]
    set count [llength $chains]
    set total [llength $order]
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $chains $k]
        set first_index [expr {$k * $total / $count}]
        set last_index [expr {($k + 1) * $total / $count - 1}]
        # Keep a synchronizer pair in one chain
        if {[dict exists $second_of [lindex $order $last_index]]} {
            incr last_index
        }
        if {$k > 0 && [lsearch -exact [dict values $second_of] [lindex $order $first_index]] >= 0} {
            incr first_index
        }
        set members [lrange $order $first_index $last_index]
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        set last [lindex $members end]
        if {[dict exists $second_of $last]} {
            error "scan: chain $chain ends on synchronizer stage [$last getName]"
        }
        if {[llength [$previous getBTerms]]} {
            error "scan: chain $chain ends on [$last getName], which already drives a port"
        }
        [free_output $block "scan_out\[$chain\]"] connect $previous
        puts "scan: chain $chain on $port has [llength $members] flops"
        foreach inst $members {
            puts $listing "$chain $port [$inst getName]"
        }
    }
}
close $listing
