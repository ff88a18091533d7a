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

# Measure from the launching clock pin to a data pin, on the latest path from a clock
# The launch pin's own arrival is taken off, so clock latency is left out as
# set_max_delay -ignore_clock_latency leaves it out.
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
            return [list [expr {([$path arrival] - $launch) * 1e12}] [get_full_name $step]]
        }
    }
    return {}
}

set lanes {0 qdr_rclk0 1 qdr_rclk1 2 rld_rclk0 3 rld_rclk1}
set lines {}
lappend lines "Gray pointer bits at the first synchronizer flop (launch clock pin to D, ps)"
lappend lines [format "%-4s %-14s %-6s %6s %8s %8s %8s  %s" lane bus corner bits earliest latest spread "latest bit"]
set data_lines {}
lappend data_lines "Buffer data to the core read flop (launch clock pin to D, ps)"
lappend data_lines [format "%-4s %-6s %6s %8s  %s" lane corner bits latest "latest bit"]
set bit_lines {}
foreach {lane lane_clock} $lanes {
    set buffer "g_lane\[$lane\].u_lane_rx.u_buffer"

    # Measure both pointer buses
    foreach {bus sync clock} [list "write pointer" u_write_code_sync $lane_clock "read pointer" u_read_code_sync core_clk] {
        set pins [get_pins -quiet "$buffer.$sync.sync_stage1*/D"]
        puts "check: lane $lane $bus, [llength $pins] bits"
        if {[llength $pins] < 2} {
            miss "lane $lane $bus: [llength $pins] synchronizer bits found, cannot measure"
            continue
        }
        foreach scene {ss ff} {
            set bits {}
            foreach pin $pins {
                set found [launch_to_pin $clock $pin $scene]
                if {![llength $found]} {
                    miss "lane $lane $bus at $scene: no path from $clock to [get_full_name $pin]"
                    continue
                }
                lassign $found delay start
                lappend bits [list $delay [get_full_name $pin] $start]
                lappend bit_lines [format "%-4s %-14s %-6s %8.1f  %s <- %s" $lane $bus $scene $delay [get_full_name $pin] $start]
                if {$delay > $bit_limit} {
                    miss [format "lane %s %s at %s: %s arrives at %.1f ps, over %.0f ps" $lane $bus $scene [get_full_name $pin] $delay $bit_limit]
                }
            }
            if {![llength $bits]} continue
            set sorted [lsort -real -index 0 $bits]
            set earliest [lindex $sorted 0 0]
            lassign [lindex $sorted end] latest latest_pin
            set spread [expr {$latest - $earliest}]
            lappend lines [format "%-4s %-14s %-6s %6d %8.1f %8.1f %8.1f  %s" $lane $bus $scene [llength $bits] $earliest $latest $spread $latest_pin]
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
            lappend bits [list [lindex $found 0] [get_full_name $pin]]
        }
        if {![llength $bits]} continue
        lassign [lindex [lsort -real -index 0 $bits] end] latest latest_pin
        lappend data_lines [format "%-4s %-6s %6d %8.1f  %s" $lane $scene [llength $bits] $latest $latest_pin]
        if {$latest > $data_limit} {
            miss [format "lane %s buffer data at %s: %s arrives at %.1f ps, over %.0f ps" $lane $scene $latest_pin $latest $data_limit]
        }
    }
}

lappend lines ""
lappend lines {*}$data_lines
lappend lines ""
lappend lines "Every pointer bit (ps)"
lappend lines {*}$bit_lines
lappend lines ""
lappend lines "Limits: each pointer bit at most $bit_limit ps, spread across a bus at most $spread_limit ps, buffer data at most $data_limit ps, at SS and FF."

finish "Gray bus report" $lines
