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

# Even out the taps of the trunk
# The tree builder builds each tap, the lead and the s_axi_aclk tree on its own, so the registers
# of one can arrive tenths of a nanosecond before those of another. An early one gets a buffer at
# its top, one a round, until it lies within half a buffer delay of the one that was latest at the
# start, so a tap that overshoots raises no other. s_axi_aclk is held to clk in the same way, so
# that the crossing registers of both clocks see the same insertion delay. The timer's latest
# arrival at a clock pin comes from the falling edge, whose time is taken off.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {$output ne "" && [regexp {^sg13g2_(s?lgcp|buf|inv)} [$master getName]]} {
      lappend pins {*}[register_pins $output]
    } elseif {![$master isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set tap_pins {}
set edges {}
foreach net [$block getNets] {
  if {[regexp {^clk_(tap_[0-9]+|lead)$} [$net getName]]} {
    dict set tap_pins [$net getName] [register_pins $net]
    dict set edges [$net getName] [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 1]]
  }
}
if {![dict size $tap_pins]} {
  # On the tree builder's own tree, clk is the reference that s_axi_aclk is held to.
  dict set tap_pins clk [register_pins [$block findNet clk]]
  dict set edges clk [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 1]]
}
dict set tap_pins s_axi_aclk [register_pins [$block findNet s_axi_aclk]]
dict set edges s_axi_aclk [sta::time_sta_ui [lindex [[lindex [get_clocks s_axi_aclk] 0] waveform] 1]]
set pad_cells {}
for {set round 1} {[dict size $tap_pins] && $round <= 30} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name pins} $tap_pins {
    set times [lmap pin $pins { get_property $pin arrival_max }]
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $edges $name]}]
  }
  if {$round == 1} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
  set early {}
  dict for {name mean} $means {
    if {$latest - $mean > $::env(CLOCK_PAD_STEP) / 2.0} { lappend early $name }
  }
  puts [format "clock taps: round %d, means from %.3f to %.3f ns, %d taps early" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] [llength $early]]
  if {$round == 1} {
    dict for {name mean} $means { puts [format "clock taps: %s at %.3f ns" $name $mean] }
  }
  if {![llength $early]} break
  # The trunk buffer that drives a tap is kept from changes, so it is freed for the insertion.
  # s_axi_aclk has its port as driver, and its buffers go in before all of its loads.
  foreach name $early {
    if {$name eq "clk"} { error "clock taps: clk arrives before s_axi_aclk, which has no tree to take back" }
    set net [$block findNet $name]
    if {$name eq "s_axi_aclk"} {
      set box [[$net get1stBTerm] getBBox]
      set place [list [expr {([$box xMin] + $::env(CLOCK_PAD_INSET) * 1000) / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      set loads [lmap iterm [$net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
      set cell [insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -buffer_name ${name}_pad \
        -net_name ${name}_pad -location $place]
    } else {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      unset_dont_touch [get_cells [$driver getName]]
      set cell [insert_buffer -net $name -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -buffer_name ${name}_pad \
        -net_name ${name}_pad -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
      set_dont_touch [get_cells [$driver getName]]
    }
    lappend pad_cells [expr {[catch {$cell getName} cell_name] ? [get_full_name $cell] : $cell_name}]
  }
}
if {[llength $pad_cells]} {
  set_dont_touch [get_cells $pad_cells]
  puts "clock taps: [llength $pad_cells] buffers at the tops of the taps"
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
  # A leaf net of the trunk's taps can be driven by a small buffer, which the macro's clock pin
  # slows past the limit, so each move is timed and the next net is tried.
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
  }
  if {[$clock_pin getNet] ne $best} {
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
