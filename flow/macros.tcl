# Macro placement
source $::env(LEQ_FLOORPLAN)

# Find the bank macros by master and sort them by source and slice
set block [ord::get_db_block]
set found [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan_macro} continue
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    set source ""
    foreach {group pattern} $floorplan_sources {
        if {[regexp $pattern $plain]} {
            set source $group
            break
        }
    }
    if {$source eq ""} {
        error "macros: $name belongs to no source"
    }
    dict lappend found $source $name
}

# Place each source's macros in its slots
set count 0
foreach slot $floorplan_macros {
    lassign $slot source slice x y orient
    if {![dict exists $found $source]} {
        error "macros: no macro found for $source"
    }
    set names [lsort -dictionary [dict get $found $source]]
    set name [lindex $names $slice]
    if {$name eq ""} {
        error "macros: $source has no slice $slice"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr count
}
set total [llength [concat {*}[dict values $found]]]
if {$count != $total} {
    error "macros: placed $count of $total macros"
}
puts "macros: placed $count macros"
