# Cost of a fix through a spare cell at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set kinds $::env(FIX_KINDS)
set distances $::env(FIX_DISTANCES)
set wire_ff_per_um $::env(FIX_WIRE_FF_PER_UM)
set wire_kohm_per_um $::env(FIX_WIRE_KOHM_PER_UM)
set load_ff 1.0
set slew_ps 20.0

# Read the slow corner's cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {AO INVBUF OA SIMPLE} {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
    read_liberty $library
}

# Write a netlist with one chain per kind and distance, and one without a spare
# Each chain is an INVx1 driving the wire to the spare, whose every input it drives, and the
# spare driving the wire back to a load of 1 fF.
set netlist [file join $::env(FIX_DIR) fix_cost.v]
set file [open $netlist w]
set ports {in_base out_base}
set body "  INVx1_ASAP7_75t_R base (.A(in_base), .Y(out_base));\n"
foreach kind $kinds {
    lassign $kind name master inputs output
    foreach distance $distances {
        set tag ${name}_$distance
        lappend ports in_$tag out_$tag
        append body "  wire to_$tag;\n"
        append body "  INVx1_ASAP7_75t_R driver_$tag (.A(in_$tag), .Y(to_$tag));\n"
        set pins {}
        foreach pin $inputs {
            lappend pins ".$pin\(to_$tag\)"
        }
        lappend pins ".$output\(out_$tag\)"
        append body "  $master spare_$tag ([join $pins {, }]);\n"
    }
}
set declarations {}
foreach port $ports {
    lappend declarations "[expr {[string match in_* $port] ? "input" : "output"}] $port"
}
puts $file "module fix_cost ([join $ports {, }]);"
puts $file "  [join $declarations ";\n  "];"
puts -nonewline $file $body
puts $file "endmodule"
close $file
read_verilog $netlist
link_design fix_cost

# Time every chain from its input port to its output port
create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition $slew_ps [all_inputs]
set_load -pin_load $load_ff [all_outputs]
foreach kind $kinds {
    set name [lindex $kind 0]
    foreach distance $distances {
        set wire [expr {$wire_ff_per_um * $distance}]
        set_load $wire [get_nets to_${name}_$distance]
        set_load $wire [get_nets out_${name}_$distance]
    }
}
proc arrival {port} {
    expr {10000 - [get_property [get_ports $port] slack_max]}
}
set base [arrival out_base]

# Write each cost, with the wire's own delay to the spare and back
set report [open $::env(FIX_REPORT) w]
puts $report "# kind distance_um cost_ps, SS, ${slew_ps} ps input slew, INVx1 driver, $load_ff fF load"
foreach kind $kinds {
    set name [lindex $kind 0]
    foreach distance $distances {
        set wire [expr {$wire_kohm_per_um * $wire_ff_per_um * $distance * $distance}]
        set cost [expr {[arrival out_${name}_$distance] - $base + $wire}]
        puts $report [format "%s %g %.1f" $name $distance $cost]
    }
}
close $report
puts "fix cost: [llength $kinds] kinds at [llength $distances] distances written to $::env(FIX_REPORT)"
