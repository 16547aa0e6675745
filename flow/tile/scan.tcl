# Tile scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/tile/config.tcl
set out $::env(STAGE_OUT)
file mkdir $out

stage_read_liberty
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# swap every plain flop for its scan twin, and check that none is left
scan_swap_flops $block $enable_net
scan_check_flops $block {}

# connect the new flops' supplies
global_connect
stage_check_supplies

stage_write $out scan
