read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUTPUT_PNG)
