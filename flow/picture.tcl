# Picture of a layout from its DEF, supply nets hidden

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells under a pixel are not drawn, so a row of 0.27 um gets 1.5 pixels
save_image -resolution 0.18 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
