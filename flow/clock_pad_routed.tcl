# s_axi_aclk chain on the routed wires

# Count the buffers that the chain lacks
# The tree stage sizes the chain at the s_axi_aclk port on the placement estimate, with an offset
# for the estimate's error. Here the means of both clocks' registers are read on the extracted
# wires, and the chain gains or loses whole buffers until s_axi_aclk meets clk within half a step.
set block [ord::get_db_block]
set step $::env(CLOCK_PAD_STEP)
set clk_mean [::clock_arrival::mean [lindex [dict values [::clock_arrival::sinks clk]] 0]]
set aclk_mean [::clock_arrival::mean [lindex [dict values [::clock_arrival::sinks s_axi_aclk]] 0]]
set count [expr {round(($clk_mean - $aclk_mean) / $step)}]
puts [format "clock pad: clk at %.3f ns, s_axi_aclk at %.3f ns on the extracted wires, %+d buffers" \
  $clk_mean $aclk_mean $count]

if {$count != 0} {
  set port_net [$block findNet s_axi_aclk]
  set box [[$port_net get1stBTerm] getBBox]
  set place [list [expr {([$box xMin] + $::env(CLOCK_PAD_INSET) * 1000) / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  global_route -start_incremental
  set touched [list $port_net]
  set added {}

  # Add buffers at the port, or take the first ones out
  if {$count > 0} {
    # The chain's buffers are under dont_touch, so the new ones are wired by hand.
    set master [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)]
    lassign $place x y
    for {set index 0} {$index < $count} {incr index} {
      set name s_axi_aclk_pad_routed_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $kept
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $net
      lappend added $buffer
      lappend touched $net
    }
    global_connect
  } else {
    for {set index 0} {$index < -$count} {incr index} {
      set first [[lindex [$port_net getITerms] 0] getInst]
      if {![string match s_axi_aclk_pad* [$first getName]]} { error "clock pad: no chain buffer at the port to take out" }
      $first setDoNotTouch 0
      set output [[$first findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $first} continue
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $port_net
        $load setDoNotTouch $kept
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
    }
  }
  if {[llength $added]} { set_dont_touch [get_cells [lmap inst $added { $inst getName }]] }

  # Legalize the new buffers alone and route the changed nets
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net $touched {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set aclk_mean [::clock_arrival::mean [lindex [dict values [::clock_arrival::sinks s_axi_aclk]] 0]]
  puts [format "clock pad: s_axi_aclk at %.3f ns after %+d buffers" $aclk_mean $count]
}
