# Picture of a layout, by the open GUI. Settings: LEF_FILES, DEF_FILE, IMAGE_FILE.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.5 $::env(IMAGE_FILE)
