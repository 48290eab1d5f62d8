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
source $::env(PROJECT_ROOT)/flow/reset_bypass.tcl

# Pad s_axi_aclk at its root to meet clk
# The tree builder builds the s_axi_aclk tree on its own, and it reaches its registers some 1.7 ns
# before clk reaches its own, while the two clocks are timed as one synchronous pair. Buffers go in
# at the port, one a round, until the mean arrival of s_axi_aclk lies within half a buffer delay of
# clk's mean less CLOCK_PAD_OFFSET. The placement estimate makes clk's tree, which its long wires
# bound, 0.68 ns slower than extraction does, and the chain of buffers, which its cells bound, only
# 0.34 ns slower, so the chain stops short by the difference.
set aclk_net [$block findNet s_axi_aclk]
set box [[$aclk_net get1stBTerm] getBBox]
set pad_place [list [expr {([$box xMin] + $::env(CLOCK_PAD_INSET) * 1000) / 1000.0}] [expr {[$box yMin] / 1000.0}]]
set pad_cells {}
for {set round 1} {$round <= 30} {incr round} {
  estimate_parasitics -placement
  set clk_mean [::clock_arrival::mean [lindex [dict values [::clock_arrival::sinks clk]] 0]]
  set aclk_mean [::clock_arrival::mean [lindex [dict values [::clock_arrival::sinks s_axi_aclk]] 0]]
  set target [expr {$clk_mean - $::env(CLOCK_PAD_OFFSET)}]
  puts [format "clock pad: round %d, clk at %.3f ns, s_axi_aclk at %.3f ns, aim at %.3f ns" \
    $round $clk_mean $aclk_mean $target]
  if {$target - $aclk_mean <= $::env(CLOCK_PAD_STEP) / 2.0} break
  set loads [lmap iterm [$aclk_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set cell [insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_PAD_BUFFER) -buffer_name s_axi_aclk_pad \
    -net_name s_axi_aclk_pad -location $pad_place]
  lappend pad_cells [expr {[catch {$cell getName} cell_name] ? [get_full_name $cell] : $cell_name}]
}
if {[llength $pad_cells]} {
  set_dont_touch [get_cells $pad_cells]
  puts "clock pad: [llength $pad_cells] buffers at the s_axi_aclk port"
}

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
  set candidates [list [list [expr {abs($leaf - $target)}] $leaf_net]]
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
    if {!$inverted && [sink_count $net] < 8} { lappend candidates [list $gap $net] }
    if {$arrival < $target} break
  }
  if {$leaf < $target} { set candidates [lrange $candidates 0 0] }

  # Take the closest net on which the pin keeps a sharp edge
  # A branch net can be driven by a small buffer, which the macro's clock pin slows past the limit.
  # Such a buffer is sized up to SRAM_CLOCK_BUFFER before the next net is tried, since the nets
  # nearest the aim in the long branches are often driven by sg13g2_buf_1 (run a2: an SRAM left
  # 0.16 ns short of its aim, and its read path missed setup by 0.015 ns).
  set best $leaf_net
  foreach candidate [lsort -real -index 0 $candidates] {
    set net [lindex $candidate 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    if {[get_property [get_pins $name/A_CLK] slew_max] <= $::env(SRAM_CLOCK_SLEW)} {
      set best $net
      break
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] || $master eq $::env(SRAM_CLOCK_BUFFER)} continue
    replace_cell [get_cells [$driver getName]] $::env(SRAM_CLOCK_BUFFER)
    estimate_parasitics -placement
    if {[get_property [get_pins $name/A_CLK] slew_max] <= $::env(SRAM_CLOCK_SLEW)} {
      puts "sram clock: [$driver getName] sized from $master to $::env(SRAM_CLOCK_BUFFER)"
      set best $net
      break
    }
    replace_cell [get_cells [$driver getName]] $master
  }
  if {[$clock_pin getNet] ne $best} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  set now [clock_arrival $name/A_CLK $corner]
  puts [format "sram clock: %s from %.3f to %.3f ns on %s" $name $leaf $now [$best getName]]
}

estimate_parasitics -placement

# Relink the scan chains along the tree
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl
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
