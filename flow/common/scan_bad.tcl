# Scan form check on a database whose flops are not swapped yet
# Used by make scan-form-bad, which expects this script to fail.

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/tile/config.tcl

stage_read_liberty
read_db $::env(STAGE_IN)
scan_check_flops [ord::get_db_block] {}
puts "scan: every flop has its scan form"
