# Picture of the top from its DEF

source flow/common/kit.tcl
source flow/top/config.tcl

# read the views and the layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [top_macro_lefs]] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# draw cells and macros without the power grid and routing
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.5 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
