# Tile abstract for the hand-off

source flow/common/stage.tcl
source flow/common/abstract.tcl
set out $::env(STAGE_OUT)

read_db $::env(STAGE_IN)

# open the supply straps of the final stage's abstract
# The final stage's abstract, by which the top places its tiles, blocks M6
# whole, the straps included. This copy keeps its pins and the layers below
# M6 and is blocked on M6 only off the straps.
abstract_open_supply_layers [ord::get_db_block] $out/final.lef $out/dpd_tile.lef
puts "abstract: wrote $out/dpd_tile.lef"
