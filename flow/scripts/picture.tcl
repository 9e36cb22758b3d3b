# picture of a placed or routed level, read from its DEF
# Environment: LEFS, DEF, IMAGE.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 800 $::env(IMAGE)
