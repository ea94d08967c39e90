source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Pins} false} \
  -display_option {Misc/Regions true} \
  $::env(PICTURE_PNG)
