# Unrouted signal net

read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]

# Take the wire off the net of the irq port
set net [[$block findBTerm irq] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} { error "fault: net [$net getName] of irq has no wire to take off" }
odb::dbWire_destroy $wire
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted net [$net getName] of irq without its wire"
