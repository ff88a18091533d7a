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

# Read the technology, the cells of every threshold and the macro
puts "check: reading libraries"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Read both corners
# The macro has a typical view only, so it stands in both.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach flavor {RVT LVT SLVT} {
        foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$stamp
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

puts "check: reading $layout"
read_def $layout
foreach path $sdc_files {
    puts "check: reading $path"
    read_sdc $path
}
set_propagated_clock [all_clocks]

# Extract a routed layout and estimate a placed one
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets} {
    puts "check: extracting parasitics of $routed_nets routed nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(OWN_REPORT)].spef
    puts "check: writing $spef"
    write_spef $spef
    foreach corner {ss ff} {
        puts "check: reading the parasitics at $corner"
        read_spef -corner $corner $spef
    }
    set layout_stage "routed, parasitics extracted"
} else {
    puts "check: no routed nets, estimating parasitics from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set layout_stage "placed, parasitics estimated"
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
