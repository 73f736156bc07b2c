foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 1.0 $::env(IMAGE_PNG)
