# Arrival and slack at the taps of a metal change

source [file dirname [info script]]/timing_setup.tcl

# Arrival at a pin on its worst path, with that path's slack and start clock
proc pin_figures {path_end name} {
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set clock [get_property $path_end startpoint_clock]
            set slack [get_property $path_end slack]
            set arrival [get_property $point arrival]
            return [format "%s %.1f %.1f %.1f" [get_name $clock] $arrival $slack [expr {$arrival + $slack}]]
        }
    }
    puts "check: FAIL $name is not on its own worst path"
    exit 2
}

# Time each tap by the worst path through it, and each endpoint from every clock
set report [open $::env(OWN_REPORT) w]
puts $report "# kind pin clock arrival_ps slack_ps required_ps, $layout ($layout_stage), [join $corners {, }]"
set count 0
foreach {kind name} $::env(OWN_PINS) {
    set pin [get_pins [lindex [split $name ">"] 0]]
    if {$kind eq "end"} {
        foreach clock [all_clocks] {
            set path_end [lindex [find_timing_paths -from $clock -to $pin -path_delay max] 0]
            if {$path_end ne ""} {
                puts $report "end $name [pin_figures $path_end $name]"
                incr count
            }
        }
    } elseif {$kind eq "through"} {
        set through [lmap part [split $name ">"] {list -through [get_pins $part]}]
        set path_end [lindex [find_timing_paths {*}[join $through] -to [get_pins $::env(OWN_END)] -path_delay max] 0]
        if {$path_end eq ""} {
            puts "check: FAIL no path through $name to $::env(OWN_END)"
            exit 2
        }
        set figures [pin_figures $path_end [get_full_name [get_property $path_end endpoint]]]
        puts $report "through $name $figures"
        incr count
    } else {
        set path_end [lindex [find_timing_paths -through $pin -path_delay max] 0]
        if {$path_end eq ""} {
            puts "check: FAIL no path through $name"
            exit 2
        }
        puts $report "tap $name [pin_figures $path_end $name]"
        incr count
    }
}
close $report
puts "check: $count figures written to $::env(OWN_REPORT)"
