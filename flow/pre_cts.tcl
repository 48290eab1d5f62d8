# Before the clock tree

# Free the spare flops for the tree step
# The tree builder can stop on a flop marked dont_touch, so the spare flops
# lose the mark here and get it back at the start of POST_CTS_TCL.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr spare_flops
  }
}
puts "spares: $spare_flops spare flops freed for the tree step"
