# Spare without its dont_touch mark

read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]

# Clear the mark of the first group's flop
set inst [$block findInst spare_base_0_00_sdfrbpq_1_0]
if {$inst eq "NULL"} { error "fault: no spare flop spare_base_0_00_sdfrbpq_1_0 to unmark" }
$inst setDoNotTouch 0
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted spare_base_0_00_sdfrbpq_1_0 without dont_touch"
