foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
