# Layout picture of a placed or routed level

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails and straps hide the cells at this scale, so their layers are left out.
set options {}
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
