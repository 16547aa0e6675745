# Picture of the top from its DEF

source flow/common/kit.tcl
source flow/top/config.tcl

# read the views and the layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [top_macro_lefs]] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# draw the whole die
# Display controls are refused outside the GUI, so the picture shows every
# layer, the power mesh included.
save_image -resolution 0.5 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
