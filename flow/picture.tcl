# Picture of a routed layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_IN)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
