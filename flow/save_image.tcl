foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and pins without the supply grid
save_image -width 640 -display_option {Layers/* false} -display_option {Nets/* false} -display_option {Instances/* true} \
  $::env(IMAGE_FILE)
