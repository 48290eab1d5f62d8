# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

# Follow a net back to its port
# Clock gates pass their CLK input, buffers and inverters their A input.
proc source_port {net} {
  global source_ports
  set start [$net getName]
  if {[info exists source_ports($start)]} { return $source_ports($start) }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  set source_ports($start) $port
  return $port
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops as a serpentine in columns of the given width
proc serpentine {flops width} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set column [expr {int($x / $width)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Collect the scan flops with their clocks
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbp* $master]} continue
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk s_axi_aclk}} { error "scan flop [$inst getName] is clocked from '$port'" }
  lassign [centre $inst] x y
  lappend flops [list $y $x $inst $port]

  # A flop that loads a constant one is the first stage of a reset synchronizer
  set data [[$inst findITerm D] getNet]
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      lappend first_stages [$inst getName]
      puts "scan: [$inst getName] is the first stage of a synchronizer"
    }
  }
}
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops for $chains chains" }
puts "scan: $count scan flops, [llength $first_stages] synchronizer first stages"

# Cut the strip into bands of equal flop count
# Sorting by height and cutting at equal counts gives equal chains, each an east-west band.
set core [$block getCoreArea]
set core_w [expr {[$core xMax] - [$core xMin]}]
set sorted [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set tiehi [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set port_buffers {}

for {set k 0} {$k < $chains} {incr k} {
  set low [expr {$k * $count / $chains}]
  set high [expr {($k + 1) * $count / $chains - 1}]
  set band [lrange $sorted $low $high]
  set band_h [expr {[lindex $band end 0] - [lindex $band 0 0] + 1}]

  # Choose the column width
  # For n flops over a band of length L and height H a serpentine is shortest with columns of
  # about sqrt(3 L H / n).
  set width [expr {max(2000, int(sqrt(3.0 * $core_w * $band_h / [llength $band])))}]

  # Put the register bus flops first
  # They lie in the west end, so the chain crosses from s_axi_aclk to clk once, through a latch.
  set axi {}
  set core_flops {}
  foreach item $band {
    if {[lindex $item 3] eq "s_axi_aclk"} { lappend axi [lindex $item 2] } else { lappend core_flops [lindex $item 2] }
  }
  set order [concat [serpentine $axi $width] [serpentine $core_flops $width]]

  # Keep a synchronizer's first stage off the end of the chain
  set last [lindex $order end]
  if {[$last getName] in $first_stages} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
    if {[[lindex $order end] getName] in $first_stages} { error "chain $k ends on two synchronizer stages" }
  }

  # Feed the first flop from scan_in through a buffer
  # Sign-off wants a buffer at every port that switches. Setup repair takes out a buffer in front of
  # an s_axi_aclk flop unless it is marked dont_touch.
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  $buffer setLocation {*}[[lindex $order 0] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set previous [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm X] connect $previous
  lappend port_buffers [$buffer getName]
  set previous_flop ""
  set previous_clock ""
  set latches 0

  # Link each flop to the one before it
  foreach flop $order {
    set port [source_port [[$flop findITerm CLK] getNet]]
    if {$previous_clock eq "s_axi_aclk" && $port eq "clk"} {
      # Hold the data through the high phase of s_axi_aclk, so that clk flops on a later branch of
      # the tree cannot take it at the same edge.
      set name "scan_lockup_$k"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_flop getLocation]
        $cell setPlacementStatus PLACED
      }
      set high_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm L_HI] connect $high_net
      [$latch findITerm RESET_B] connect $high_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} { error "[$flop getName] has no scan enable" }
    set previous [[$flop findITerm Q] getNet]
    set previous_flop $flop
    set previous_clock $port
    puts $report "$k [$flop getName]"
  }

  # Drive scan_out from the last flop through a buffer
  # The port net loses the tie cell that held it low.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "scan: chain $k has [llength $order] flops ([llength $axi] on s_axi_aclk) and $latches lockup latch"
}
close $report

# Keep the scan input buffers
set_dont_touch [get_cells $port_buffers]

# Connect the new cells to the supplies
global_connect
puts "scan: stitched $chains chains"
