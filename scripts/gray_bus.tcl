# Gray pointer buses and lane buffer data at the crossings

source [file join [file dirname [info script]] timing_setup.tcl]

# Limits of the specification, in ps
set bit_limit 600.0
set spread_limit 150.0
set data_limit 900.0

# Find the latest arrival of a clock's rising edge at a register clock pin
proc clock_arrival {pin clock scene} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock} [$path tag] -> path_scene path_clock]} continue
        if {$path_scene ne $scene || $path_clock ne $clock} continue
        set arrival [$path arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

# Measure a data pin's latest arrival from a clock, at its port and at the launching clock pin
# Every clock in the constraints rises first at 0, so the path's arrival counts from the clock's
# edge at its port and holds the launch flop's clock insertion delay. Taking the launch pin's own
# clock arrival off gives the delay that set_max_delay -ignore_clock_latency bounds.
proc launch_to_pin {clock pin scene} {
    set ends [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay max -scene $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set path [[lindex $ends 0] path]
    foreach step [$path pins] {
        if {[get_property $step is_register_clock]} {
            set launch [clock_arrival $step $clock $scene]
            if {$launch eq ""} {
                return {}
            }
            set from_port [expr {[$path arrival] * 1e12}]
            return [list $from_port [expr {$from_port - $launch * 1e12}] [get_full_name $step]]
        }
    }
    return {}
}

# Clock arrival at the capturing flop's clock pin, in ps
proc capture_arrival {data_pin clock scene} {
    set flop [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
    if {![llength $clock_pin]} {
        return ""
    }
    set arrival [clock_arrival [lindex $clock_pin 0] $clock $scene]
    if {$arrival eq ""} {
        return ""
    }
    return [expr {$arrival * 1e12}]
}

set lanes {0 qdr_rclk0 1 qdr_rclk1 2 rld_rclk0 3 rld_rclk1}
set lines {}
lappend lines "Reference: each bit's arrival counts from its launch clock's rising edge at the clock's port"
lappend lines "(the lane clock's for a write pointer, core_clk's for a read pointer), so it holds the launch"
lappend lines "flop's clock insertion delay. Spread is the latest bit less the earliest. The capture column is"
lappend lines "the spread of the capture clock's arrival at the bus's first synchronizer flops. Each bit's"
lappend lines "delay from its launch clock pin is held to 600 ps, as the constraints bound it."
lappend lines ""
lappend lines "Gray pointer buses at the first synchronizer flop (ps)"
lappend lines [format "%-4s %-14s %-6s %4s %8s %8s %8s %8s %9s  %s" lane bus corner bits earliest latest spread capture "from pin" "latest bit"]
set data_lines {}
lappend data_lines "Buffer data to the core read flop (ps, from the lane clock's launch pin, as the constraints bound it, and from its port)"
lappend data_lines [format "%-4s %-6s %6s %9s %9s  %s" lane corner bits "from pin" "from port" "latest bit"]
set bit_lines {}
foreach {lane lane_clock} $lanes {
    set buffer "g_lane\[$lane\].u_lane_rx.u_buffer"

    # Measure both pointer buses
    foreach {bus sync clock capture_clock} [list "write pointer" u_write_code_sync $lane_clock core_clk "read pointer" u_read_code_sync core_clk $lane_clock] {
        set pins [get_pins -quiet "$buffer.$sync.sync_stage1*/D"]
        puts "check: lane $lane $bus, [llength $pins] bits"
        if {[llength $pins] < 2} {
            miss "lane $lane $bus: [llength $pins] synchronizer bits found, cannot measure"
            continue
        }
        foreach scene {ss ff} {
            set bits {}
            set captures {}
            set worst_from_pin 0.0
            foreach pin $pins {
                set found [launch_to_pin $clock $pin $scene]
                if {![llength $found]} {
                    miss "lane $lane $bus at $scene: no path from $clock to [get_full_name $pin]"
                    continue
                }
                lassign $found from_port from_pin start
                set capture [capture_arrival $pin $capture_clock $scene]
                if {$capture eq ""} {
                    miss "lane $lane $bus at $scene: no $capture_clock arrival at the flop of [get_full_name $pin]"
                    continue
                }
                lappend bits [list $from_port [get_full_name $pin] $start]
                lappend captures $capture
                set worst_from_pin [expr {max($worst_from_pin, $from_pin)}]
                lappend bit_lines [format "%-4s %-14s %-6s %8.1f %8.1f %8.1f  %s <- %s" $lane $bus $scene $from_port $from_pin $capture [get_full_name $pin] $start]
                if {$from_pin > $bit_limit} {
                    miss [format "lane %s %s at %s: %s arrives %.1f ps after its launch clock pin, over %.0f ps" $lane $bus $scene [get_full_name $pin] $from_pin $bit_limit]
                }
            }
            if {![llength $bits]} continue
            set sorted [lsort -real -index 0 $bits]
            set earliest [lindex $sorted 0 0]
            lassign [lindex $sorted end] latest latest_pin
            set spread [expr {$latest - $earliest}]
            set capture_spread [expr {[tcl::mathfunc::max {*}$captures] - [tcl::mathfunc::min {*}$captures]}]
            lappend lines [format "%-4s %-14s %-6s %4d %8.1f %8.1f %8.1f %8.1f %9.1f  %s" $lane $bus $scene [llength $bits] $earliest $latest $spread $capture_spread $worst_from_pin $latest_pin]
            if {$spread > $spread_limit} {
                miss [format "lane %s %s at %s: spread %.1f ps, over %.0f ps" $lane $bus $scene $spread $spread_limit]
            }
        }
    }

    # Measure the buffer data into the core read flop
    set pins [get_pins -quiet "$buffer.read_data*/D"]
    puts "check: lane $lane buffer data, [llength $pins] bits"
    if {![llength $pins]} {
        miss "lane $lane buffer data: no core read flop found, cannot measure"
        continue
    }
    foreach scene {ss ff} {
        set bits {}
        foreach pin $pins {
            set found [launch_to_pin $lane_clock $pin $scene]
            if {![llength $found]} {
                miss "lane $lane buffer data at $scene: no path from $lane_clock to [get_full_name $pin]"
                continue
            }
            lappend bits [list [lindex $found 1] [lindex $found 0] [get_full_name $pin]]
        }
        if {![llength $bits]} continue
        lassign [lindex [lsort -real -index 0 $bits] end] latest latest_port latest_pin
        lappend data_lines [format "%-4s %-6s %6d %9.1f %9.1f  %s" $lane $scene [llength $bits] $latest $latest_port $latest_pin]
        if {$latest > $data_limit} {
            miss [format "lane %s buffer data at %s: %s arrives at %.1f ps, over %.0f ps" $lane $scene $latest_pin $latest $data_limit]
        }
    }
}

lappend lines ""
lappend lines {*}$data_lines
lappend lines ""
lappend lines "Every pointer bit (ps): from the port, from the launch pin, capture clock arrival"
lappend lines {*}$bit_lines
lappend lines ""
lappend lines "Limits of the specification: spread across a bus at most $spread_limit ps, each pointer bit at most $bit_limit ps and buffer data at most $data_limit ps from the launch clock pin, at SS and FF."

finish "Gray bus report" $lines
