# Clock insertion delay and skew

source [file join [file dirname [info script]] timing_setup.tcl]

# Clocks, periods and limits of the specification, in ps
# In shift mode one scan clock drives all six clock ports, so its domain holds every tree.
if {[get_clocks -quiet scan_clk] ne ""} {
    set mode shift
    set periods {scan_clk 10000}
} else {
    set mode func
    set periods {core_clk 937.5 cfg_clk 1875 qdr_rclk0 1875 qdr_rclk1 1875 rld_rclk0 1875 rld_rclk1 1875}
}
puts "check: $mode mode"
set insertion_limit 350.0
set skew_limit 80.0

# Check that every clock is constrained at its period
foreach {name period} $periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        miss "clock $name is not in the constraints"
        continue
    }
    set actual [get_property $clock period]
    if {abs($actual - $period) > 0.01} {
        miss "clock $name has a period of $actual ps, the specification's is $period ps"
    }
}

# Find the rising edge's arrival at a clock pin, midway between early and late
# The 5% derates are symmetric, so the midpoint is the arrival without them.
proc rise_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set bounds [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \^(?:min|max) (\S+) ([\^v]) \(clock} [$path tag] -> scene clock edge]} continue
            dict set bounds [list $scene $clock $edge] $side [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    set found {}
    dict for {key sides} $bounds {
        lassign $key scene clock edge
        if {![dict exists $sides min] || ![dict exists $sides max]} continue
        set offset 0.0
        if {$edge eq "v"} {
            set offset [lindex [get_property [get_clocks $clock] waveform] 1]
        }
        lappend found $scene $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2.0 - $offset}] [expr {$edge eq "v"}]
    }
    return $found
}

# Collect the arrivals at every register and macro clock pin
puts "check: timing both corners"
report_worst_slack -max
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macro_masters} {
        lappend pins $pin register
    }
}
set registers [expr {[llength $pins] / 2}]
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ni $macro_masters} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        lappend pins $pin macro
    }
}
puts "check: $registers register clock pins"
set unclocked 0
set spare_clocks 0
set times [dict create]
foreach {pin kind} $pins {
    set arrivals [rise_arrivals $pin]
    if {![llength $arrivals]} {
        if {$kind eq "register" && [spare_tied_clock $pin]} {
            incr spare_clocks
        } elseif {$kind eq "register"} {
            incr unclocked
        }
        continue
    }
    foreach {scene clock time inverted} $arrivals {
        dict lappend times [list $kind $clock $scene] [list $time [get_full_name $pin]]
        if {$inverted} {
            dict set inverted_pins [get_full_name $pin] $clock
        }
    }
}
if {$spare_clocks} {
    puts "check: $spare_clocks spare flops left out, each with its clock held low by its group's tie"
}
if {$unclocked} {
    miss "$unclocked register clock pins are reached by no clock"
}
if {[info exists inverted_pins]} {
    foreach {pin clock} $inverted_pins {
        puts "check: $pin sees $clock inverted"
    }
}

# Tabulate the pins of one kind of one clock at one corner: earliest, latest, spread, latest pin
proc spread_line {kind name scene} {
    set sorted [lsort -real -index 0 [dict get $::times [list $kind $name $scene]]]
    lassign [lindex $sorted 0] earliest
    lassign [lindex $sorted end] latest latest_pin
    format "%-10s %-6s %9d %10.1f %10.1f %8.1f  %s" $name $scene [llength $sorted] $earliest $latest \
        [expr {$latest - $earliest}] $latest_pin
}

# Tabulate each clock at each corner, registers and macros apart
set lines {}
lappend lines "Mode: $mode"
lappend lines ""
lappend lines "Registers (arrival of the rising edge without derates, ps)"
lappend lines [format "%-10s %-6s %9s %10s %10s %8s  %s" clock corner pins earliest latest skew "latest pin"]
foreach {name period} $periods {
    foreach scene {ss ff} {
        if {![dict exists $times [list register $name $scene]]} {
            miss "no register clock pin is reached by $name at $scene"
            continue
        }
        lappend lines [spread_line register $name $scene]
    }
}
lappend lines ""
lappend lines "Macro clock pins (ps)"
lappend lines [format "%-10s %-6s %9s %10s %10s %8s  %s" clock corner pins earliest latest spread "latest pin"]
foreach {name period} $periods {
    foreach scene {ss ff} {
        if {[dict exists $times [list macro $name $scene]]} {
            lappend lines [spread_line macro $name $scene]
        }
    }
}

# Judge each domain over every clock pin that it reaches, macro clock pins included
lappend lines ""
lappend lines "Domains, every register and macro clock pin (ps)"
lappend lines [format "%-10s %-6s %9s %10s %10s %8s  %s" clock corner pins earliest latest skew "latest pin, then earliest pin"]
foreach {name period} $periods {
    foreach scene {ss ff} {
        set all {}
        foreach kind {register macro} {
            if {![dict exists $times [list $kind $name $scene]]} continue
            foreach entry [dict get $times [list $kind $name $scene]] {
                lappend all [list {*}$entry $kind]
            }
        }
        if {![llength $all]} continue
        set sorted [lsort -real -index 0 $all]
        lassign [lindex $sorted 0] earliest earliest_pin earliest_kind
        lassign [lindex $sorted end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        lappend lines [format "%-10s %-6s %9d %10.1f %10.1f %8.1f  %s" $name $scene [llength $sorted] \
            $earliest $latest $skew $latest_pin]
        lappend lines [format "%-58s %s (%s)" "" $earliest_pin $earliest_kind]
        if {$latest > $insertion_limit} {
            miss [format "%s at %s: insertion delay %.1f ps is over %.0f ps (%s)" $name $scene $latest $insertion_limit $latest_pin]
        }
        if {$skew > $skew_limit} {
            miss [format "%s at %s in %s mode: domain skew %.1f ps is over %.0f ps (%s at %.1f ps, %s at %.1f ps)" \
                $name $scene $mode $skew $skew_limit $earliest_pin $earliest $latest_pin $latest]
        }
    }
}
lappend lines ""
lappend lines "Limits: insertion delay at most $insertion_limit ps on every clock, skew at most $skew_limit ps per domain, over every register and macro clock pin of the domain, at SS and FF."

finish "Clock tree report" $lines
