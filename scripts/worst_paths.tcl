# Worst paths by timing group

# Count the port budgets from the mean clock arrival
# The flag must be set before the constraints are read, so that each port delay gets a
# reference register as in sign-off. Without it every port path gains an insertion delay.
set clock_tree_built 1

# Take the results of an earlier session, which timed the other corner
set earlier {}
if {[info exists ::env(OWN_PATHS_EARLIER)] && $::env(OWN_PATHS_EARLIER) ne ""} {
    if {![file exists $::env(OWN_PATHS_EARLIER)]} {
        puts "check: FAIL cannot run, $::env(OWN_PATHS_EARLIER) is missing"
        exit 2
    }
    set file [open $::env(OWN_PATHS_EARLIER)]
    set earlier [read $file]
    close $file
}
source [file join [file dirname [info script]] timing_setup.tcl]

# Pick the mode from the clocks that the constraints create
if {[llength [get_clocks -quiet scan_clk]]} {
    set mode shift
} else {
    set mode func
}
puts "check: $mode mode"

# Refuse a session in which no rising clock edge reaches a register, since its paths go untimed
worst_slack -max
set unclocked {}
set spare_clocks 0
foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    if {![$paths has_next]} {
        if {[spare_tied_clock $pin]} {
            incr spare_clocks
        } else {
            lappend unclocked [get_full_name $pin]
        }
    }
    $paths finish
}
if {$spare_clocks} {
    puts "check: $spare_clocks spare flops left out, each with its clock held low by its group's tie"
}
if {[llength $unclocked]} {
    miss "[llength $unclocked] register clock pins see no rising clock edge, the first [lindex [lsort $unclocked] 0]"
}

# Convert seconds to ps
proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Read a clock's period in ps
proc clock_period {name} {
    get_property [get_clocks $name] period
}

# Find a clock's arrival at a register clock pin, the latest for setup and the earliest for hold
proc clock_pin_arrival {pin clock scene side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock} [$path tag] -> path_scene path_clock]} continue
        if {$path_scene ne $scene || $path_clock ne $clock} continue
        set arrival [ps [$path arrival]]
        if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}

# Find the register that a port's input delay counts from, if it has one
# The constraints' helper keeps the ports it gave a reference register and the register
# it chose for each clock. Lane inputs are timed at the pin and have none.
proc reference_pin {port clock} {
    if {![info exists ::clock_arrival::referenced] || ![dict exists $::clock_arrival::referenced $port]} {
        return ""
    }
    foreach key [lsort [array names ::clock_arrival::chosen "$clock,*"]] {
        return $::clock_arrival::chosen($key)
    }
    return ""
}

# Tell a port from an instance pin
proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

# Name a pin with its cell
proc describe {pin} {
    set name [get_full_name $pin]
    if {[is_port $pin]} {
        return "$name ([get_property $pin direction] port)"
    }
    return "$name ([get_property [$pin instance] ref_name])"
}

# Format ps to one decimal, without a negative zero
proc tenths {value} {
    if {abs($value) < 0.05} {
        return 0.0
    }
    format %.1f $value
}

# Format ps with its sign
proc signed {value} {
    set text [tenths $value]
    if {![string match -* $text]} {
        set text +$text
    }
    return $text
}

# Format one excerpt line
proc line {time incr text} {
    if {$incr ne ""} {
        set incr [tenths $incr]
    }
    format "%9s %8s  %s" [tenths $time] $incr $text
}

# Format the line of a folded run of cells
proc folded {delay count} {
    format "%9s %8s  ... %d %s" "" [tenths $delay] $count [expr {$count == 1 ? "cell" : "cells"}]
}

# Condense a path to its launch, its slowest cells and its required time
# Times are those of the path end, so a bound that leaves clock latency out shows
# the launch clock pin near zero.
proc excerpt {end scene side} {
    set points [get_property $end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set shift [expr {[ps [$end data_arrival_time]] - [get_property $last arrival]}]
    set start_pin [get_property $first pin]
    set start_time [expr {[get_property $first arrival] + $shift}]
    set launch_clock [get_name [get_property $end startpoint_clock]]
    set lines {}

    # Launch clock at the register, or at the register that the port budget counts from
    if {[is_port $start_pin]} {
        set reference [reference_pin $start_pin $launch_clock]
        set latency ""
        if {$reference ne ""} {
            set latency [clock_pin_arrival $reference $launch_clock $scene $side]
        }
        if {$latency eq ""} {
            lappend lines [line 0.0 "" "launch $launch_clock at the pin"]
            lappend lines [line $start_time $start_time "[describe $start_pin], input delay"]
        } else {
            lappend lines [line [expr {$latency + $shift}] "" "launch $launch_clock at [get_full_name $reference], the reference register"]
            lappend lines [line $start_time [expr {$start_time - $latency - $shift}] "[describe $start_pin], input delay"]
        }
    } else {
        set clock_pin [lindex [[$end path] pins] [llength $points]]
        set latency ""
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
            set latency [clock_pin_arrival $clock_pin $launch_clock $scene $side]
        }
        if {$latency eq ""} {
            lappend lines [line $start_time "" [describe $start_pin]]
        } else {
            set step [expr {[clock_period $launch_clock] / 2.0}]
            set edge [expr {floor(([get_property $first arrival] - $latency) / $step) * $step}]
            set launch [expr {$edge + $latency + $shift}]
            lappend lines [line $launch "" "launch $launch_clock edge [format %.1f $edge] at [get_full_name $clock_pin]"]
            lappend lines [line $start_time [expr {$start_time - $launch}] [describe $start_pin]]
        }
    }

    # Keep each cell output and the end point, each with its delay from the one before
    set stages {}
    set previous $start_time
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {$point ne $last && [get_property $pin direction] ne "output"} continue
        set time [expr {[get_property $point arrival] + $shift}]
        lappend stages [list $time [expr {$time - $previous}] [describe $pin]]
        set previous $time
    }

    # Show the three slowest cells and fold the rest into one line per run
    set cells [lrange $stages 0 end-1]
    set shown {}
    if {[llength $cells] <= 4} {
        for {set index 0} {$index < [llength $cells]} {incr index} {
            lappend shown $index
        }
    } else {
        set ranked {}
        set index 0
        foreach stage $cells {
            lappend ranked [list [lindex $stage 1] $index]
            incr index
        }
        foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 2] {
            lappend shown [lindex $item 1]
        }
    }
    set folded 0
    set folded_delay 0.0
    set index 0
    foreach stage $cells {
        lassign $stage time incr text
        if {$index in $shown} {
            if {$folded} {
                lappend lines [folded $folded_delay $folded]
                set folded 0
                set folded_delay 0.0
            }
            lappend lines [line $time $incr $text]
        } else {
            incr folded
            set folded_delay [expr {$folded_delay + $incr}]
        }
        incr index
    }
    if {$folded} {
        lappend lines [folded $folded_delay $folded]
    }
    lassign [lindex $stages end] time incr text
    lappend lines [line $time $incr $text]

    # Split the required time into the capture edge, clock, check and uncertainty
    set required [ps [$end data_required_time]]
    set margin [ps [$end margin]]
    set role [$end check_role]
    if {[$end is_path_delay]} {
        set bound [expr {$side eq "max" ? $required + $margin : $required - $margin}]
        set terms "bound [tenths $bound], $role [signed [expr {$required - $bound}]]"
    } else {
        set capture_clock [get_name [$end target_clk]]
        set latency [ps [$end target_clk_delay]]
        if {[$end is_output_delay]} {
            set role "output delay"
        }
        if {$side eq "max"} {
            set check [expr {-$margin}]
        } else {
            set check $margin
        }
        set step [expr {[clock_period $capture_clock] / 2.0}]
        set rest [expr {$required - $latency - $check}]
        set edge [expr {round($rest / $step) * $step}]
        set terms "$capture_clock edge [tenths $edge], clock [signed $latency], $role [signed $check],\
            uncertainty and CRPR [signed [expr {$rest - $edge}]]"
    }
    lappend lines [line $required "" "required: $terms"]
    set slack [ps [$end slack]]
    lappend lines [format "%9s %8s  slack %s%s" "" "" [signed $slack] [expr {$slack < 0 ? ", negative" : ""}]]
    return $lines
}

# Find the worst path of a group for one check
# Each query is a list of path options and the capture clocks to keep, none for any.
# A path end lives only until the next search, so each one is condensed at once.
proc worst_path {queries scene side} {
    set worst {}
    foreach query $queries {
        lassign $query options clocks
        set ends [find_timing_paths {*}$options -path_delay $side -scene $scene -group_path_count 50 -endpoint_path_count 1]
        set best ""
        foreach end $ends {
            if {[llength $clocks] && [get_name [get_property $end endpoint_clock]] ni $clocks} continue
            if {$best eq "" || [$end slack] < [$best slack]} {
                set best $end
            }
        }
        if {$best eq ""} continue
        set slack [ps [$best slack]]
        if {[llength $worst] && $slack >= [dict get $worst slack]} continue
        set worst [dict create slack $slack \
            start [get_full_name [get_property $best startpoint]] \
            end [get_full_name [get_property $best endpoint]] \
            lines [excerpt $best $scene $side]]
    }
    return $worst
}

# Find the objects of each group
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set lanes {0 qdr_rclk0 1 qdr_rclk1 2 rld_rclk0 3 rld_rclk1}
set groups {}
if {$mode eq "func"} {
    set core_registers [all_registers -clock core_clk]
    set cfg_registers [all_registers -clock cfg_clk]
    set lane_queries {}
    set pointer_queries {}
    set data_queries {}
    set sync_queries {}
    foreach {lane lane_clock} $lanes {
        set lane_registers [all_registers -clock $lane_clock]
        set receiver "g_lane\[$lane\].u_lane_rx"
        set write_pointer [get_pins -quiet "$receiver.u_buffer.u_write_code_sync.sync_stage1*/D"]
        set read_pointer [get_pins -quiet "$receiver.u_buffer.u_read_code_sync.sync_stage1*/D"]
        set read_flop [get_pins -quiet "$receiver.u_buffer.read_data*/D"]
        set lane_side_sync [get_pins -quiet "$receiver.u_enable_sync.sync_stage1*/D"]
        set core_side_sync [get_pins -quiet "$receiver.u_ready_sync.sync_stage1*/D $receiver.u_buffer.u_overflow_sync.sync_stage1*/D"]
        puts "check: lane $lane, [llength $lane_registers] registers, [llength $write_pointer] + [llength $read_pointer] pointer bits, [llength $read_flop] read flop bits"
        lappend lane_queries [list [list -from $lane_registers -to [concat $lane_registers $clock_gates]] $lane_clock]
        lappend pointer_queries [list [list -from [get_clocks $lane_clock] -to $write_pointer] {}]
        lappend pointer_queries [list [list -from [get_clocks core_clk] -to $read_pointer] {}]
        lappend data_queries [list [list -from [get_clocks $lane_clock] -to $read_flop] {}]
        lappend sync_queries [list [list -from [get_clocks core_clk] -to $lane_side_sync] {}]
        lappend sync_queries [list [list -from [get_clocks $lane_clock] -to $core_side_sync] {}]
    }
    puts "check: [llength $core_registers] core_clk, [llength $cfg_registers] cfg_clk registers, [llength $clock_gates] clock gates"

    lappend groups "core_clk registers" {setup hold} [list \
        [list [list -from $core_registers -to [concat $core_registers $clock_gates]] core_clk]]
    lappend groups "north inputs" {setup hold} [list \
        [list [list -from [get_ports -quiet {req_valid req_key[*] req_mask[*]}]] {}]]
    lappend groups "north outputs" {setup hold} [list \
        [list [list -to [get_ports -quiet {res_valid res_key[*] res_data[*] res_hit[*] res_perr[*] res_miss[*]}]] {}]]
    lappend groups "ready loop" {setup hold} [list \
        [list [list -to [get_ports -quiet req_ready]] {}]]
    lappend groups "table inputs" {setup hold} [list \
        [list [list -from [get_ports -quiet {tbl_valid0 tbl_valid1 tbl_data0[*] tbl_data1[*]}]] {}]]
    lappend groups "AXI ports" {setup hold} [list \
        [list [list -from [get_ports -quiet -filter "direction == input" axil_*]] {}] \
        [list [list -to [get_ports -quiet -filter "direction == output" axil_*]] {}]]
    lappend groups "cfg_clk registers" {setup hold} [list \
        [list [list -from $cfg_registers -to [concat $cfg_registers $core_registers $clock_gates]] {cfg_clk core_clk}] \
        [list [list -from $core_registers -to [concat $cfg_registers $clock_gates]] cfg_clk]]
    lappend groups "lane registers" {setup hold} $lane_queries
    lappend groups "lane inputs" {setup hold} [list \
        [list [list -from [get_ports -quiet {qdr_rvalid* qdr_rdata* rld_rvalid* rld_rdata*}]] {}]]
    lappend groups "Gray pointers" {setup} $pointer_queries
    lappend groups "buffer data" {setup} $data_queries
    lappend groups "resets" {setup} [list \
        [list [list -from [get_ports -quiet {core_rst_n cfg_rst_n qdr_rst_n0 qdr_rst_n1 rld_rst_n0 rld_rst_n1}]] {}]]
    lappend groups "other synchronizers" {setup} $sync_queries
} else {
    set registers [all_registers]
    set scan_inputs [get_pins -quiet */SI]
    puts "check: [llength $registers] registers, [llength $scan_inputs] scan inputs, [llength $clock_gates] clock gates"
    lappend groups "scan chains" {setup hold} [list \
        [list [list -from $registers -to $scan_inputs] {}]]
    lappend groups "shift registers" {setup hold} [list \
        [list [list -from $registers -to [concat $registers $clock_gates]] {}]]
    lappend groups "shift ports" {setup hold} [list \
        [list [list -from [all_inputs -no_clocks]] {}] \
        [list [list -to [all_outputs]] {}]]
}

# Search every group at this session's corners, SS for setup and FF for hold
# Results are kept by group and check, so that those of the earlier session fall into place.
set results [dict create]
if {[dict exists $earlier results]} {
    set results [dict get $earlier results]
}
if {[dict exists $earlier misses]} {
    lappend misses {*}[dict get $earlier misses]
}
foreach {group checks queries} $groups {
    foreach check $checks {
        lassign [dict get {setup {ss max} hold {ff min}} $check] scene side
        if {$scene ni $corners} continue
        set corner [string toupper $scene]
        puts "check: $group, $check at $corner"

        # Refuse a query with an empty object list, which would match every path
        set usable {}
        foreach query $queries {
            set empty 0
            foreach {option objects} [lindex $query 0] {
                if {![llength $objects]} {
                    set empty 1
                }
            }
            if {!$empty} {
                lappend usable $query
            }
        }
        if {[llength $usable] < [llength $queries]} {
            miss "$group: [expr {[llength $queries] - [llength $usable]}] of [llength $queries] queries match no object"
        }

        if {[catch {worst_path $usable $scene $side} worst]} {
            miss "$group: $check search at $corner failed: $worst"
            continue
        }
        if {![llength $worst]} {
            miss "$group: no $check path at $corner"
            continue
        }
        set slack [dict get $worst slack]
        set start [dict get $worst start]
        set finish [dict get $worst end]
        puts "check: $group, $check at $corner: [signed $slack] ps, $start to $finish"
        set row [list $group "$check at $corner" [signed $slack] "``$start``" "``$finish``"]
        set block [list "$group, $check at $corner, slack [signed $slack] ps::" ""]
        lappend block "    [format "%9s %8s  %s" Time Incr Point]"
        foreach text [dict get $worst lines] {
            lappend block "    $text"
        }
        lappend block ""
        dict set results [list $group $check] [list $row $block]
    }
}

# Keep the results for a later session
set data [open [file rootname $::env(OWN_REPORT)].data w]
puts $data [list results $results misses $misses]
close $data

# Put the rows and excerpts in group order
set rows {}
set blocks {}
set timed {}
foreach {group checks queries} $groups {
    foreach check $checks {
        if {![dict exists $results [list $group $check]]} continue
        lassign [dict get $results [list $group $check]] row block
        lappend rows $row
        lappend blocks {*}$block
        if {$check ni $timed} {
            lappend timed $check
        }
    }
}

# Write the table and the excerpts as reStructuredText
set header {Group Check {Slack (ps)} Start End}
set widths {}
foreach title $header {
    lappend widths [string length $title]
}
foreach row $rows {
    set index 0
    foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

# Pad one table row to the column widths
proc table_row {widths cells} {
    set text {}
    foreach width $widths cell $cells {
        lappend text [format "%-*s" $width $cell]
    }
    string trimright [join $text "  "]
}
if {"setup" in $timed && "hold" in $timed} {
    set timing "Setup is timed at SS and hold at FF"
} elseif {"hold" in $timed} {
    set timing "Hold is timed at FF"
} else {
    set timing "Setup is timed at SS"
}
set lines {}
lappend lines "Mode $mode. $timing, in ps."
lappend lines ""
lappend lines $rule [table_row $widths $header] $rule
foreach row $rows {
    lappend lines [table_row $widths $row]
}
lappend lines $rule ""
lappend lines {*}$blocks

finish "Worst paths, $mode mode" $lines
