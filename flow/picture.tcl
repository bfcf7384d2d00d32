# picture of a placed level from its DEF, in the open layout viewer
# PICTURE_DEF, PICTURE_LEFS (technology first) and PICTURE_PNG come from the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# fill shapes are drawn too
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {{Shape Types/Fills} true} $::env(PICTURE_PNG)
exit
