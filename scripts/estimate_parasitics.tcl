# Parasitics estimated from a placed layout

# Writes the placement estimate of every net as SPEF, so that timing of a
# placed layout reads parasitics the same way as a routed one.
source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(PARASITICS_LEFS)] { read_lef $lef }
read_def $::env(PARASITICS_DEF)
foreach lib [kit_liberty SS] { read_liberty $lib }

# estimate with the kit's wire resistance and capacitance
source $kit_rc_script
file mkdir [file dirname $::env(PARASITICS_SPEF)]
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
puts "parasitics: estimate of $::env(PARASITICS_DEF) written to $::env(PARASITICS_SPEF)"
