foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and signal wiring, without the supply grid and the filler
save_image -width 512 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)
