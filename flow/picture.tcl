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

save_image -width 600 {*}$options $::env(LEQ_PICTURE)
