# Database to netlist

# Write the logic of one stage
# Fill cells and antenna diodes carry no logic, so the netlist leaves them out.
read_db $::env(STAGE_DB)
set physical {}
foreach master {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "wrote $::env(NETLIST)"
