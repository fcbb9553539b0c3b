# Picture of a layout from its DEF
# env: IMAGE_LEFS, IMAGE_DEF, IMAGE_PNG
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 1.0 $::env(IMAGE_PNG)
