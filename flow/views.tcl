# Hand-off views

# Load the final design with one corner's Liberty alone
# With several corners loaded, a model takes the slow clock-to-output at the fast corner too.
source $::env(LEQ_VARS)
read_db $::env(LEQ_DESIGN)/6_final.odb
set libraries [dict get {
    slow WC_NLDM_LIB_FILES
    typical TC_NLDM_LIB_FILES
    fast BC_NLDM_LIB_FILES
} $::env(LEQ_CORNER)]
foreach library [concat $::env($libraries) $::env(LEQ_MACRO_LIB)] {
    read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set name $::env(DESIGN_NAME)
set spef $::env(LEQ_VIEWS)/$name.spef
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1

# Write the timing model from the constraints without their port drivers
# A driving cell on the clock port would be counted into every arc of the model.
if {$::env(LEQ_VIEW) eq "model"} {
    proc set_driving_cell {args} {}
    read_sdc $::env(LEQ_VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${name}_$::env(LEQ_CORNER) -cell_name $name \
        $::env(LEQ_VIEWS)/${name}_$::env(LEQ_CORNER).lib
    puts "views: wrote the $::env(LEQ_CORNER) timing model"
    exit
}

# Write the mode's constraints as the finished tree gives them
read_sdc $::env(LEQ_VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(LEQ_VIEWS)/${name}_$::env(LEQ_MODE).sdc
puts "views: wrote the $::env(LEQ_MODE) constraints"

# Add the spare cells and tie nets that the database keeps dont_touch to the constraints by name
# The written constraints leave the mark out, and the chip's tools must not remove, resize or
# buffer them. Other marks in the database stay the block's own.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match spare_g* [$inst getName]]} {
        lappend kept_cells [$inst getName]
    }
}
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match spare_g* [$net getName]]} {
        lappend kept_nets [$net getName]
    }
}
# Name the spares that a metal change has joined to the function, whose outputs have loads
# The low ties drive their groups' own tie nets, which are no part of the function.
set used_cells {}
foreach cell $kept_cells {
    foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [string match spare_g* [$net getName]]} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            lappend used_cells $cell
        }
    }
}
if {[llength $kept_cells] || [llength $kept_nets]} {
    set file [open $::env(LEQ_VIEWS)/${name}_$::env(LEQ_MODE).sdc a]
    puts $file "set_dont_touch \[get_cells {[lsort $kept_cells]}\]"
    puts $file "set_dont_touch \[get_nets {[lsort $kept_nets]}\]"
    puts $file "# Spare cells in use by the function: [expr {[llength $used_cells] ? [lsort $used_cells] : "none"}]"
    close $file
    puts "views: [llength $kept_cells] cells and [llength $kept_nets] nets kept dont_touch in the $::env(LEQ_MODE) constraints"
}

# Write the abstract and the netlist once
# Every layer that the block uses is obstructed whole, so that the chip routes nothing through
# the block's gaps and a later change inside it keeps the abstract.
if {$::env(LEQ_MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::env(LEQ_VIEWS)/$name.lef
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(LEQ_VIEWS)/$name.v
    puts "views: wrote the abstract and the netlist"
}
