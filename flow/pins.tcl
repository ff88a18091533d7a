# Pin placement
source $::env(LEQ_FLOORPLAN)

# Spread each group of pins evenly over its stretch of the edge
# North and south pins are on the vertical layer, east and west pins on the horizontal one.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set placed 0
foreach group $floorplan_pins {
    lassign $group side start end names
    set layer [expr {$side in {north south} ? "M5" : "M4"}]
    set step [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $side {
            south { set location [list $along $die_y0] }
            north { set location [list $along $die_y1] }
            west { set location [list $die_x0 $along] }
            east { set location [list $die_x1 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
        incr placed
    }
}
puts "pins: placed $placed pins on four sides"
