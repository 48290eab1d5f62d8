# Status register that the bus reset does not hold

read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]

# Find IRQ_STATUS bit 5, which reads the event stretchers, and a tie cell's high output
set register ""
set tie ""
foreach inst [$block getInsts] {
  # The database keeps a backslash before each bracket of a name
  if {[regexp {^u_regs\.irq_status_q\\?\[5\\?\]} [$inst getName]]} { set register $inst }
  if {$tie eq "" && [string match *tiehi* [[$inst getMaster] getName]]} {
    set output [$inst findITerm L_HI]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { set tie [$output getNet] }
  }
}
if {$register eq "" || $tie eq ""} { error "fault: no IRQ_STATUS bit 5 register or no tie cell" }

# Tie its clear pin high, so that s_axi_aresetn no longer holds it
set pin [$register findITerm RESET_B]
if {$pin eq "NULL"} { error "fault: [$register getName] has no clear pin" }
$register setDoNotTouch 0
$pin disconnect
$pin connect $tie
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted [$register getName]/RESET_B on [$tie getName]"
