# Clock tree finish and repair

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set corner [lindex $::env(CORNERS) 0]

# Arrival at a pin of the rising clock edge, midway between early and late, whichever way the pin turns
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  foreach line [split $text "\n"] {
    if {![string match "(*^)*" $line]} continue
    foreach {direction range} [lrange $line 2 end] {
      if {[scan $range %f:%f early late] == 2} { return [expr {($early + $late) / 2}] }
    }
  }
  error "no clock arrival at $pin: $text"
}

# Sinks on a net, without its driver
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# Read the constraints again
# With the tree built the port budgets take a reference pin at the mean clock arrival.
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# Move the SRAM clock pins up their branches
# An A_CLK that the tree reaches later than SRAM_CLOCK_LEAD before the mean register arrival is
# joined to the tree net that comes closest to that time, so the read data has that much more of
# the period. A pin never climbs past a clock gate, which keeps the solver SRAMs behind
# u_gate_solver, nor onto a net of the other polarity, nor onto a net that already drives the
# fanout limit of 8.
set target [expr {[mean_clock_arrival clk $corner] - $lead}]
puts [format "sram clock: aim at %.3f ns" $target]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [clock_arrival $name/A_CLK $corner]
  set best $leaf_net
  set best_gap [expr {abs($leaf - $target)}]
  set inverted 0
  set net $leaf_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf* $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
    set arrival [clock_arrival [$cell getName]/A $corner]
    set gap [expr {abs($arrival - $target)}]
    if {!$inverted && [sink_count $net] < 8 && $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
    if {$arrival < $target} break
  }
  if {$leaf < $target} { set best $leaf_net }
  if {$best ne $leaf_net} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  set now [clock_arrival $name/A_CLK $corner]
  puts [format "sram clock: %s from %.3f to %.3f ns on %s" $name $leaf $now [$best getName]]
}

estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Clock figures
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
