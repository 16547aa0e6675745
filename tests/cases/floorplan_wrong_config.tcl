# Wrong tile settings for the floorplan check

# Each setting below differs from the placed tile, so the check must
# report a miss on utilization, pin side, pin layer and routing layers.
source flow/tile/config.tcl
set check_utilization_pct {60 70}
set pin_side west
set pin_layer M5
set signal_top_layer M5
