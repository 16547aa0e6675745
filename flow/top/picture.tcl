# Picture of the top from its DEF

source flow/common/kit.tcl
source flow/top/config.tcl

# read the views and the layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [top_macro_lefs]] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# draw the whole die without the power mesh
# At 0.25 um a pixel every standard cell is still drawn.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
