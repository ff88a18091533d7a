# Clock tree preparation

# Estimate clock wires on M5, as the tree is routed on M4 and above
# The platform's clock estimate (51 ohm/um) is close to M2 and makes every tree look slow.
set_wire_rc -clock -layer M5

# Take the bank clock gates off the tree
# Each gate's clock pin is hung on the finished register tree, so that the macros behind
# it are clocked ahead of their write registers. The tree builder would otherwise balance
# the macro pins against the registers.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set drives_macro 0
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    if {!$drives_macro} continue
    set clock_pin [$inst findITerm CLK]
    lappend gates [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}
set gate_file [open $::env(RESULTS_DIR)/4_bank_gates.txt w]
foreach gate $gates {
    puts $gate_file $gate
}
close $gate_file
puts "cts: took [llength $gates] bank clock gates off the tree"

# Size the other clock gates up to ICGx4 in LVT
# The RTL places ICGx1, whose weak output needs a buffer behind it, so each gate of a lane
# tree costs a stage. A stronger gate drives its first level of the tree itself.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    $inst swapMaster $strong_gate
    incr sized
}
puts "cts: sized $sized clock gates up"
