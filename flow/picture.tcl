# picture of a placed level from its DEF, in the open layout viewer
# PICTURE_DEF, PICTURE_LEFS (technology first) and PICTURE_PNG come from the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
