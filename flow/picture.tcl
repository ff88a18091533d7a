# Layout picture

source $::env(LEQ_VARS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LEQ_DEF)

# Hide the supply grid and the upper layers, so that macros and the lower wiring show
set options {}
foreach net {Power Ground} {
    lappend options -display_option [list Nets/$net false]
}
foreach layer {M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}

# Mark the cells of a later change, and frame them where an area is given
if {[info exists ::env(LEQ_PICTURE_MARK)]} {
    foreach pattern $::env(LEQ_PICTURE_MARK) {
        select -type Inst -name $pattern -highlight 1
    }
    if {[info exists ::env(LEQ_PICTURE_NETS)]} {
        foreach pattern $::env(LEQ_PICTURE_NETS) {
            select -type Net -name $pattern -highlight 2
        }
    }
    foreach layer {M1 M2 M3} {
        lappend options -display_option [list Layers/$layer false]
    }
}
if {[info exists ::env(LEQ_PICTURE_AREA)]} {
    lappend options -area $::env(LEQ_PICTURE_AREA)
}

save_image -width 600 {*}$options $::env(LEQ_PICTURE)
