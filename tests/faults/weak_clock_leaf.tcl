# Overloaded clock leaf

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
follow_edits

# Group the buffered clock leaves by the net that feeds their buffers
set groups {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* $master]} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || ![llength $sinks]} continue
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set feed [[$driver findITerm A] getNet]
  if {$feed eq "NULL"} continue
  dict lappend groups [$feed getName] [list [$net getName] $driver $sinks]
}

# Take the group with the most register clock pins
set best ""
set most 0
dict for {feed leaves} $groups {
  if {[llength $leaves] < 2} continue
  set count [tcl::mathop::+ {*}[lmap leaf $leaves { llength [lindex $leaf 2] }]]
  if {$count > $most} {
    set most $count
    set best $feed
  }
}
if {$best eq ""} { error "fault: no clock net feeds two buffered leaves" }

# Move every register of the group onto its first leaf, behind the weakest buffer
set leaves [lsort -index 0 [dict get $groups $best]]
lassign [lindex $leaves 0] target driver
set net [$block findNet $target]
foreach leaf [lrange $leaves 1 end] {
  foreach iterm [lindex $leaf 2] {
    $iterm disconnect
    $iterm connect $net
  }
}
set name [$driver getName]
set strong [[$driver getMaster] getName]
if {![replace_cell [get_cells $name] sg13g2_buf_1]} { error "fault: cannot swap $name to sg13g2_buf_1" }
follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]
global_route -end_incremental
set_dont_touch [get_cells $name]
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted $most register clock pins of [llength $leaves] leaves on $target, behind sg13g2_buf_1 for the $strong $name"
