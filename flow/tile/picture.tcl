# Picture of the tile from its DEF

source flow/common/kit.tcl

# read the views and the layout
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# draw the whole die
# Display controls are refused outside the GUI, so the picture shows every
# layer, the M1 and M2 rails included.
save_image -resolution 0.1 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
