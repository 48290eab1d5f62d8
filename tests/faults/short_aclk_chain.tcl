# s_axi_aclk chain without its routed buffers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set port_net [$block findNet s_axi_aclk]
global_route -start_incremental

# Take the routed repair's buffers out from the port side
set removed {}
while {1} {
  set first ""
  foreach iterm [$port_net getITerms] {
    if {[string match s_axi_aclk_pad_routed_* [[$iterm getInst] getName]]} { set first [$iterm getInst] }
  }
  if {$first eq ""} break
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
  lappend removed [$first getName]
  $first setDoNotTouch 0
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
}
if {![llength $removed]} { error "fault: no routed buffer on the s_axi_aclk port" }

# Route the port net again to the chain's new first buffer
if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "fault: planted s_axi_aclk's chain without [join $removed {, }]"
