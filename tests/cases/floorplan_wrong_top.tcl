# Wrong top settings for the floorplan check

# Each setting below differs from the placed top, so the check must report
# a miss on the outline ratio, the notch shape, the tile channels, the pin
# sides and the supply pin layer.
source scripts/check_floorplan_top.tcl
set die_aspect 1.0
set notch_width_share 0.50
set tile_channel_most 5.0
set pin_layer_vertical M3
set supply_pin_layer M8
