# Control register cleared through its reset pin

read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]

# Find the bus reset's view and the first register of CTRL
set view ""
set register ""
foreach inst [$block getInsts] {
  if {[string match u_regs.u_reset.config_q* [$inst getName]]} { set view $inst }
  if {$register eq "" && [string match u_regs.u_ctrl_low.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set register $inst
  }
}
if {$view eq "" || $register eq ""} { error "fault: no view register or no CTRL register with a reset pin" }

# Move its reset pin from the tie cell to the view
set pin [$register findITerm RESET_B]
$register setDoNotTouch 0
$pin disconnect
$pin connect [[$view findITerm Q] getNet]
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted [$register getName]/RESET_B on [[[$view findITerm Q] getNet] getName]"
