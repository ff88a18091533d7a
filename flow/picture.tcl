# Layout picture

source $::env(LEQ_VARS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LEQ_DEF)

save_image -width 600 $::env(LEQ_PICTURE)
