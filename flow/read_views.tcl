# Hand-off views read back

source $::env(LEQ_VARS)
set name $::env(DESIGN_NAME)
set views $::env(LEQ_VIEWS)
set abstract $::env(LEQ_ABSTRACT)
set work $::env(LEQ_READ_DIR)
source $::env(LEQ_FLOORPLAN)
set misses 0

proc miss {message} {
    incr ::misses
    puts "MISS $message"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Read the slow corner's cells and SRAM view, then the kit's LEFs
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(LEQ_MACRO_LIB)] {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

if {$::env(LEQ_READ) eq "abstract"} {

    # Link the netlist against the kit's cells and the SRAM macro
    puts "views: linking $views/$name.v"
    read_verilog $views/$name.v
    set linked [expr {![catch {link_design $name} message]}]
    if {!$linked} {
        miss "netlist $name.v does not link: $message"
    }

    # Count masters, and check that each has a timing view at the slow corner
    set ports {}
    if {$linked} {
        set masters {}
        set macros 0
        foreach instance [[ord::get_db_block] getInsts] {
            set master [$instance getMaster]
            dict incr masters [$master getName]
            if {[$master isBlock]} {
                incr macros
            }
        }
        puts "views: $name.v links with [llength [[ord::get_db_block] getInsts]] instances of [dict size $masters] masters, $macros of them SRAM macros"
        foreach master [lsort [dict keys $masters]] {
            if {[get_lib_cells -quiet */$master] eq ""} {
                miss "master $master has no slow corner Liberty"
            }
        }
        if {$macros != [llength $floorplan_macros]} {
            miss "the netlist holds $macros SRAM macros, the plan places [llength $floorplan_macros]"
        }
        foreach bterm [[ord::get_db_block] getBTerms] {
            dict set ports [$bterm getName] [$bterm getIoType]
        }
    }

    # Read the abstract's pins with their edge, layer and place along the edge
    puts "views: reading the abstract $abstract"
    read_lef $abstract
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        miss "$abstract has no macro $name"
        exit 1
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
    if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
        miss "the abstract is $width x $height um, the plan's die is [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um"
    }
    puts "views: abstract $width x $height um"
    set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [list [lsort -unique [lmap box $boxes {lindex $box 0}]] [llength $boxes]]
            continue
        }
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        if {$x0 < 0.001} {
            set side west
            set along [expr {($y0 + $y1) / 2}]
        } elseif {$x1 > $width - 0.001} {
            set side east
            set along [expr {($y0 + $y1) / 2}]
        } elseif {$y0 < 0.001} {
            set side south
            set along [expr {($x0 + $x1) / 2}]
        } elseif {$y1 > $height - 0.001} {
            set side north
            set along [expr {($x0 + $x1) / 2}]
        } else {
            miss "pin [$mterm getName] does not reach an edge of the abstract"
            continue
        }
        dict set pins [$mterm getName] [list $side $layer $along [llength $boxes] [$mterm getIoType]]
    }

    # Hold each pin against the plan's side, stretch and order
    # North and south pins must be on a vertical layer and east and west pins on a horizontal one,
    # and none above the top signal layer.
    set planned {}
    foreach group $floorplan_pins {
        lassign $group side start end names
        set previous ""
        foreach pin $names {
            dict set planned $pin $side
            if {![dict exists $pins $pin]} {
                miss "pin $pin of the plan's $side side is not in the abstract"
                continue
            }
            lassign [dict get $pins $pin] found layer along shapes
            if {$found ne $side} {
                miss "pin $pin is on the $found edge, the plan puts it on the $side edge"
            }
            if {$along < $start - 0.1 || $along > $end + 0.1} {
                miss "pin $pin is at [format %.3f $along] um, outside the plan's $side stretch of $start to $end um"
            }
            if {$previous ne "" && $along <= [lindex [dict get $pins $previous] 2]} {
                miss "pin $pin is not after $previous along the $side edge, as the plan orders them"
            }
            set previous $pin
            set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
            set wanted [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
            if {$direction ne $wanted} {
                miss "pin $pin on the $side edge is on $layer, which is [string tolower $direction]"
            }
            if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
                miss "pin $pin is on $layer, above $::env(MAX_ROUTING_LAYER)"
            }
            if {$shapes != 1} {
                miss "pin $pin has $shapes shapes"
            }
        }
    }
    foreach group $floorplan_pins {
        lassign $group side start end names
        puts [format "views:   %-6s %7.3f to %7.3f um  %3d pins  %s to %s" $side $start $end [llength $names] [lindex $names 0] [lindex $names end]]
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $planned $pin]} {
            miss "pin $pin of the abstract has no side in the plan"
        }
    }

    # Print where the clock pins are, and the pins by side and layer
    foreach pin [lsort [dict keys $pins]] {
        if {[string match *clk* $pin]} {
            puts [format "views:   %-10s %-6s %-3s at %7.3f um" $pin {*}[lrange [dict get $pins $pin] 0 2]]
        }
    }
    set table {}
    foreach {pin record} $pins {
        dict incr table "[lindex $record 0] [lindex $record 1]"
    }
    puts "views: pins by side and layer"
    foreach key [lsort [dict keys $table]] {
        puts [format "views:   %-6s %-3s %4d" {*}$key [dict get $table $key]]
    }
    foreach {supply record} $supplies {
        puts "views:   $supply on [join [lindex $record 0] {, }], [lindex $record 1] straps"
    }
    foreach supply {VDD VSS} {
        if {![dict exists $supplies $supply]} {
            miss "the abstract has no supply pin $supply"
        }
    }

    # Compare the netlist's ports with the abstract's pins
    if {$linked} {
        foreach {port direction} $ports {
            if {![dict exists $pins $port]} {
                miss "port $port of the netlist is not a pin of the abstract"
            } elseif {[lindex [dict get $pins $port] 4] ne $direction} {
                miss "port $port is [string tolower $direction] in the netlist and [string tolower [lindex [dict get $pins $port] 4]] in the abstract"
            }
        }
        foreach pin [dict keys $pins] {
            if {![dict exists $ports $pin]} {
                miss "pin $pin of the abstract is not a port of the netlist"
            }
        }
        puts "views: [dict size $ports] netlist ports against [dict size $pins] signal pins"
    }

    # Read the parasitics, where every driver with a load must be annotated
    if {$linked} {
        read_spef $views/$name.spef
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        set unloaded 0
        foreach line [split $annotation \n] {
            set driver [string trim $line]
            if {$driver eq "" || [string match "Found *" $driver]} continue
            set pin [get_pins -quiet $driver]
            if {$pin eq ""} {
                set pin [get_ports -quiet $driver]
            }
            if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
                miss "driver $driver has a load but no parasitics in $name.spef"
            } else {
                incr unloaded
            }
        }
        puts "views: $name.spef annotates every loaded net; $unloaded drivers without a load have none"
    }

    # Measure the mean clock arrival at the registers, from which the port budgets count
    # The constraints define that mean with a procedure of their own, so it is taken from there.
    if {$linked} {
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        read_sdc $views/${name}_func.sdc
        set arrivals [open $work/clock_arrival.tcl w]
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set mean [mean_clock_arrival $clock]
            puts "views: $clock reaches its registers [format %.1f $mean] ps after the clock pin at SS"
            puts $arrivals "set clock_arrival($clock) $mean"
        }
        close $arrivals
    }
}

if {$::env(LEQ_READ) eq "model"} {

    # Instantiate the timing model in a top of its own, with the netlist's ports
    set declarations {}
    set connections {}
    set netlist [open $views/$name.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
            lappend declarations "  $direction $range$port;"
            lappend connections $port
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $work/${name}_model.v w]
    puts $wrapper "module ${name}_model ([join $connections {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  $name u_model ([join [lmap port $connections {string cat . $port ( $port )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    # Take the mean clock arrivals that the netlist gave
    if {![file exists $work/clock_arrival.tcl]} {
        miss "no clock arrivals from the netlist, so the budgets cannot be placed"
        exit 1
    }
    source $work/clock_arrival.tcl

    # Link the slow model with the abstract, and time it with the functional constraints
    # Names inside the block match nothing here, so their exceptions fall away with a warning.
    read_lef $abstract
    read_liberty $views/${name}_slow.lib
    read_verilog $work/${name}_model.v
    link_design ${name}_model
    set ::clock_tree_built 1
    read_sdc $::env(LEQ_VIEW_SDC)

    # Turn the slack at the pins into slack against each port budget
    # The model's arcs count from the clock pin and the budgets from the mean register arrival,
    # except on the lanes, whose budgets count from rclk at the pin.
    set groups {
        north input core_clk mean {req_valid req_key[*] req_mask[*]}
        north output core_clk mean {req_ready res_*}
        east input core_clk mean {tbl_*}
        west input cfg_clk mean {axil_*}
        west output cfg_clk mean {axil_*}
        south input qdr_rclk0 pin {qdr_rvalid0 qdr_rdata0[*]}
        south input qdr_rclk1 pin {qdr_rvalid1 qdr_rdata1[*]}
        south input rld_rclk0 pin {rld_rvalid0 rld_rdata0[*]}
        south input rld_rclk1 pin {rld_rvalid1 rld_rdata1[*]}
    }
    puts "views: SS model against the port budgets, in ps"
    puts [format "views:   %-6s %-7s %-10s %-6s %-16s %8s %8s %8s" side ports clock check "worst port" "at pin" offset budget]
    foreach {side direction clock reference patterns} $groups {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {$ports eq ""} {
            miss "no $direction ports match $patterns"
            continue
        }
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
            }
            if {![llength $paths]} {
                miss "no $check path at the $side ${direction}s [lindex $patterns 0] in the model"
                continue
            }
            set worst [lindex $paths 0]
            foreach path $paths {
                if {[get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            set slack [get_property $worst slack]
            set port [get_full_name [get_property $worst [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
            set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
            set shift [expr {$reference eq "mean" ? $sign * $clock_arrival($clock) : 0.0}]
            set budget_slack [expr {$slack + $shift}]
            puts [format "views:   %-6s %-7s %-10s %-6s %-16s %8.1f %8.1f %8.1f" \
                $side ${direction}s $clock $check $port $slack $shift $budget_slack]
            if {$budget_slack < 0} {
                miss "$check at $port is [format %.1f $budget_slack] ps against its budget"
            }
        }
    }
}

if {$misses} {
    puts "views: $misses misses"
    exit 1
}
puts "views: $::env(LEQ_READ) read back, no miss"
