# Layout and constraints for the own timing checks

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(OWN_DEF)
set sdc_files $::env(OWN_SDC)
foreach path [list $layout {*}$sdc_files] {
    if {![file exists $path]} {
        puts "check: FAIL cannot run, $path is missing"
        exit 2
    }
}

# Time both corners unless the caller names its own
# Each port budget counts from the register nearest the mean clock arrival over every corner
# of the session, so a check that must agree with sign-off on port paths takes one corner.
set corners {ss ff}
if {[info exists ::env(OWN_CORNERS)] && $::env(OWN_CORNERS) ne ""} {
    set corners $::env(OWN_CORNERS)
}

# Read the technology, the cells of every threshold and the macro
puts "check: reading libraries for [join $corners {, }]"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Copy a sequential library without the enable condition on the clock gates' falling arc
# The kit gives the falling CLK to GCLK arc the condition ENA or SE and leaves the rising arc
# without one. With scan_en held at 1 the timer finds the condition true and then disables
# the unconditional arc, so no rising edge passes a clock gate in shift mode. Sign-off reads
# its copy of the library without that condition too.
set liberty_dir [file rootname $::env(OWN_REPORT)]_liberty
proc without_gate_condition {source} {
    set file [open $source]
    set text [read $file]
    close $file
    set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} {
        puts "check: FAIL cannot run, no clock gate condition found in $source"
        exit 2
    }
    file mkdir $::liberty_dir
    set copy [file join $::liberty_dir [file tail $source]]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# Read the libraries of each corner
# The macro has a typical view only, so it stands in both.
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavor {RVT LVT SLVT} {
        foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            set library $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$stamp
            if {$group eq "SEQ"} {
                set library [without_gate_condition $library]
            }
            read_liberty -corner $corner $library
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

puts "check: reading $layout"
read_def $layout

# Count the routed nets
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# Read the constraints and make every clock propagated
proc read_constraints {} {
    foreach path $::sdc_files {
        puts "check: reading $path"
        read_sdc $path
    }
    set_propagated_clock [all_clocks]
}

# Read the parasitics into every corner
proc read_parasitics {spef} {
    foreach corner $::corners {
        puts "check: reading the parasitics at $corner"
        read_spef -corner $corner $spef
    }
}

if {$routed_nets} {
    # Give the vias the kit's resistance
    # The technology LEF gives none, so the extraction would take every via as a short.
    set rc [open $platform/setRC.tcl]
    set vias [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)} [read $rc]]
    close $rc
    if {![llength $vias]} {
        puts "check: FAIL cannot run, no via resistance in $platform/setRC.tcl"
        exit 2
    }
    foreach {line via kilohms} $vias {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }

    # Extract before the constraints, whose port budgets need the clock arrivals with wires
    puts "check: extracting parasitics of $routed_nets routed nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(OWN_REPORT)].spef
    puts "check: writing $spef"
    write_spef $spef
    read_parasitics $spef
    read_constraints

    # Read the parasitics again after the constraints
    # The first arrival search keeps each net's reduced model, and a load that the constraints
    # set after it would not reach that model.
    read_parasitics $spef
    set layout_stage "routed, parasitics extracted"
} else {
    read_constraints
    puts "check: no routed nets, estimating parasitics from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set layout_stage "placed, parasitics estimated"
}

# Tell a spare flop's clock pin, which a tie cell of its own group holds low
# Such a flop has no clock until a metal fix joins it to a tree, so a check that wants every
# register clocked leaves it out, and only while its pin is on the tie.
proc spare_tied_clock {pin} {
    set cell [get_cells -of_objects $pin]
    set group [lindex [regexp -inline {^spare_g\d+_} [get_full_name $cell]] 0]
    if {$group eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set tie [get_cells -of_objects $driver]
        if {[string match ${group}tie_low_* [get_full_name $tie]] && [string match TIELO* [get_property $tie ref_name]]} {
            return 1
        }
    }
    return 0
}

# Collect misses and write the report
set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "check: MISS $text"
}

proc finish {title lines} {
    set report [open $::env(OWN_REPORT) w]
    puts $report $title
    puts $report "Layout: $::layout ($::layout_stage)"
    puts $report "Constraints: $::sdc_files"
    puts $report ""
    foreach line $lines {
        puts $report $line
    }
    puts $report ""
    foreach text $::misses {
        puts $report "MISS $text"
    }
    if {[llength $::misses]} {
        puts $report "Result: FAIL, [llength $::misses] misses"
    } else {
        puts $report "Result: PASS"
    }
    close $report
    puts "check: report in $::env(OWN_REPORT)"
    if {[llength $::misses]} {
        puts "check: FAIL, [llength $::misses] misses"
        exit 1
    }
    puts "check: PASS"
}
