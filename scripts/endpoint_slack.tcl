# Setup slack at every register input

source [file dirname [info script]]/timing_setup.tcl

# Write each data pin with its cell's centre
set report [open $::env(OWN_REPORT) w]
puts $report "# pin x_um y_um setup_slack_ps, $layout ($layout_stage), [join $corners {, }]"
set count 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    puts $report "[get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $slack"
    incr count
}
close $report
puts "check: $count register inputs written to $::env(OWN_REPORT)"
