# Scan chain order along the clock tree

set block [ord::get_db_block]
array unset ::clock_paths
array unset ::net_arrivals
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set slack_limits [list $::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)]
set ::scan_hold_corner [expr {"fast" in $::env(CORNERS) ? "fast" : [lindex $::env(CORNERS) 0]}]
set ::scan_cluster_depth $::env(SCAN_CLUSTER_DEPTH)

# Nets of the clock path from a sink net up to the port
# Clock gates pass their CLK input, buffers and inverters their A input.
proc clock_path {net} {
  global clock_paths
  set start [$net getName]
  if {[info exists clock_paths($start)]} { return $clock_paths($start) }
  set path [list $start]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![llength [$net getBTerms]]} {
    set inst [$driver getInst]
    set input [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend path {*}[clock_path [$iterm getNet]] }
  }
  set clock_paths($start) $path
}

# Clock arrival at the driver of a tree net, midway between early and late, whichever way it turns
proc net_arrival {name} {
  global net_arrivals
  if {[info exists net_arrivals($name)]} { return $net_arrivals($name) }
  set net [[ord::get_db_block] findNet $name]
  set time 0.0
  if {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    with_output_to_variable text { report_arrival -scene $::scan_hold_corner $pin }
    set time ""
    foreach line [split $text "\n"] {
      if {![string match "(*^)*" $line]} continue
      foreach {direction range} [lrange $line 2 end] {
        if {[scan $range %f:%f early late] == 2} {
          set time [expr {($early + $late) / 2}]
          break
        }
      }
      if {$time ne ""} break
    }
    if {$time eq ""} { error "scan reorder: no clock arrival at the driver of $name: $text" }
  }
  set net_arrivals($name) $time
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Manhattan length of a chain from its input buffer to its output buffer, in mm
proc chain_length {cells} {
  set total 0
  foreach first [lrange $cells 0 end-1] second [lrange $cells 1 end] {
    incr total [distance $first $second]
  }
  expr {$total / 1.0e6}
}

# Hold slack at the scan input of every flop
proc scan_slacks {flops} {
  lmap flop $flops { get_property [get_pins [$flop getName]/SCD] slack_min }
}

proc count_below {slacks limit} {
  set count 0
  foreach slack $slacks {
    if {$slack < $limit} { incr count }
  }
  return $count
}

# Order flops as a serpentine in columns across their box
proc serpentine {flops} {
  if {[llength $flops] < 2} { return $flops }
  set xs [lmap flop $flops { lindex [centre $flop] 0 }]
  set ys [lmap flop $flops { lindex [centre $flop] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set column_width [expr {max(2000, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set west [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set column [expr {($x - $west) / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Order the flops of one clock as the tree reaches them
# Each subtree is finished before the next one starts, so that two flops next to each other in the
# chain share as much of their clock paths as the tree allows. The timer derates the part of the
# two paths that is not shared, early at the launching flop and late at the capturing one, and a
# hop whose paths split near the root loses about 0.1 ns of hold slack at the fast corner that
# way. Sibling subtrees follow each other from west to east. The subtree that holds the net named
# in last comes last, which keeps the lockup latch on the leaf of the final flop.
proc tree_order {flops last} {
  global tree_children tree_members tree_x tree_count tree_latest
  array unset tree_children
  array unset tree_members
  array unset tree_x
  array unset tree_count
  array unset tree_latest
  set roots {}
  foreach flop $flops {
    set path [clock_path [[$flop findITerm CLK] getNet]]
    lappend tree_members([lindex $path 0]) $flop
    foreach child [lrange $path 0 end-1] parent [lrange $path 1 end] {
      if {![info exists tree_children($parent)]} { set tree_children($parent) {} }
      if {$child ni $tree_children($parent)} { lappend tree_children($parent) $child }
    }
    set root [lindex $path end]
    if {$root ni $roots} { lappend roots $root }
  }
  set last_path [expr {$last eq "" ? {} : [clock_path $last]}]
  set order {}
  foreach root [sort_subtrees $roots $last_path] { lappend order {*}[visit_subtree $root $last_path] }
  return $order
}

# Flops below a net, and the latest leaf arrival below it
proc subtree_flops {net} {
  global tree_children tree_members
  set flops [expr {[info exists tree_members($net)] ? $tree_members($net) : {}}]
  if {[info exists tree_children($net)]} {
    foreach child $tree_children($net) { lappend flops {*}[subtree_flops $child] }
  }
  return $flops
}

proc subtree_latest {net} {
  global tree_children tree_members tree_latest
  if {[info exists tree_latest($net)]} { return $tree_latest($net) }
  set latest [expr {[info exists tree_members($net)] ? [net_arrival $net] : 0.0}]
  if {[info exists tree_children($net)]} {
    foreach child $tree_children($net) { set latest [expr {max($latest, [subtree_latest $child])}] }
  }
  set tree_latest($net) $latest
}

# Mean x of the flops below a net, and their count
proc subtree_place {net} {
  global tree_children tree_members tree_x tree_count
  if {[info exists tree_x($net)]} { return [list $tree_x($net) $tree_count($net)] }
  set sum 0.0
  set count 0
  if {[info exists tree_members($net)]} {
    foreach flop $tree_members($net) {
      set sum [expr {$sum + [lindex [centre $flop] 0]}]
      incr count
    }
  }
  if {[info exists tree_children($net)]} {
    foreach child $tree_children($net) {
      lassign [subtree_place $child] x n
      set sum [expr {$sum + $x * $n}]
      incr count $n
    }
  }
  set tree_x($net) [expr {$sum / max(1, $count)}]
  set tree_count($net) $count
  list $tree_x($net) $count
}

proc sort_subtrees {nets last_path} {
  set keyed [lmap net $nets { list [lindex [subtree_place $net] 0] $net }]
  set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
  foreach net $sorted {
    if {$net in $last_path} {
      set sorted [concat [lsearch -all -inline -not -exact $sorted $net] [list $net]]
      break
    }
  }
  return $sorted
}

proc visit_subtree {net last_path} {
  global tree_children tree_members

  # Order a shallow subtree by place
  # Its leaves lie within SCAN_CLUSTER_DEPTH of its root. The path to the latch's leaf is left to
  # the walk below, which puts that leaf last.
  if {$net ni $last_path && [subtree_latest $net] - [net_arrival $net] <= $::scan_cluster_depth} {
    return [serpentine [subtree_flops $net]]
  }

  # Take the flops on the net itself first, west to east
  # On the net of the latch's leaf they go last, after the subtrees below it.
  set own {}
  if {[info exists tree_members($net)]} {
    set keyed [lmap flop $tree_members($net) { list [lindex [centre $flop] 0] $flop }]
    set own [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  }
  set below {}
  if {[info exists tree_children($net)]} {
    foreach child [sort_subtrees $tree_children($net) $last_path] {
      lappend below {*}[visit_subtree $child $last_path]
    }
  }
  if {$net eq [lindex $last_path 0]} { return [concat $below $own] }
  concat $own $below
}

# Read the chains as stitched
set chains {}
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[scan $line "%d %s" chain name] != 2} { error "scan reorder: cannot read '$line' in $chain_file" }
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { error "scan reorder: $name of chain $chain is not in the layout" }
  dict lappend chains $chain $flop
}
close $file
puts "scan reorder: [dict size $chains] chains, [llength [concat {*}[dict values $chains]]] flops in $chain_file"

# Slack and length before
estimate_parasitics -placement
set before_slacks {}
set before_length 0.0
dict for {chain flops} $chains {
  lappend before_slacks {*}[scan_slacks $flops]
  set cells [concat [$block findInst scan_in_buffer_$chain] $flops [$block findInst scan_out_buffer_$chain]]
  set before_length [expr {$before_length + [chain_length $cells]}]
}

set report [open $chain_file.new w]
set removed 0
dict for {chain flops} $chains {
  set in_buffer [$block findInst scan_in_buffer_$chain]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} { error "scan reorder: chain $chain has lost a port buffer" }
  set latch [$block findInst scan_lockup_$chain]

  # Split the flops by clock
  set axi {}
  set core_flops {}
  set first_stages {}
  foreach flop $flops {
    set port [lindex [clock_path [[$flop findITerm CLK] getNet]] end]
    switch -- $port {
      s_axi_aclk { lappend axi $flop }
      clk { lappend core_flops $flop }
      default { error "scan reorder: [$flop getName] is clocked from net '$port'" }
    }
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        lappend first_stages $flop
      }
    }
  }
  if {[llength $axi] && [llength $core_flops] && $latch eq "NULL"} {
    error "scan reorder: chain $chain crosses from s_axi_aclk to clk without a lockup latch"
  }

  # Order each clock's flops along its tree
  set latch_leaf ""
  if {$latch ne "NULL"} { set latch_leaf [[$latch findITerm GATE_N] getNet] }
  set order [concat [tree_order $axi $latch_leaf] [tree_order $core_flops ""]]
  if {[llength $order] != [llength $flops]} { error "scan reorder: chain $chain lost flops in the order" }

  # Keep a synchronizer's first stage off the end of the chain
  if {[lindex $order end] in $first_stages} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    if {[lindex $order end] in $first_stages} { error "scan reorder: chain $chain ends on two synchronizer stages" }
  }

  # Relink the scan inputs
  set previous [[$in_buffer findITerm X] getNet]
  set previous_port ""
  set old_nets {}
  foreach flop $order {
    set port [expr {$flop in $axi ? "s_axi_aclk" : "clk"}]
    if {$previous_port eq "s_axi_aclk" && $port eq "clk"} {
      set data [$latch findITerm D]
      $data disconnect
      $data connect $previous
      set previous [[$latch findITerm Q] getNet]
    }
    set scan_data [$flop findITerm SCD]
    lappend old_nets [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} { error "scan reorder: [$flop getName] has no net on Q" }
    set previous_port $port
    puts $report "$chain [$flop getName]"
  }
  set scan_out [$out_buffer findITerm A]
  $scan_out disconnect
  $scan_out connect $previous

  # Remove buffers left without a load
  # Placement repair can buffer a shared Q net, and the old scan hop may have been the only load of
  # such a buffer.
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [$cell isDoNotTouch]} break
      set upstream [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }

  # Move the port buffers beside the new end flops
  $in_buffer setLocation {*}[[lindex $order 0] getLocation]
  $out_buffer setLocation {*}[[lindex $order end] getLocation]
  set length [chain_length [concat $in_buffer $order $out_buffer]]
  puts [format "scan reorder: chain %d has %d flops (%d on s_axi_aclk), %.1f mm" \
    $chain [llength $order] [llength $axi] $length]
  dict set chains $chain $order
}
close $report
file rename -force $chain_file.new $chain_file
if {$removed} { puts "scan reorder: removed $removed buffers that had only a scan load" }

# Slack and length after
estimate_parasitics -placement
set after_slacks {}
set after_length 0.0
dict for {chain flops} $chains {
  lappend after_slacks {*}[scan_slacks $flops]
  set cells [concat [$block findInst scan_in_buffer_$chain] $flops [$block findInst scan_out_buffer_$chain]]
  set after_length [expr {$after_length + [chain_length $cells]}]
}
puts [format "scan reorder: chain wire %.1f mm before, %.1f mm after" $before_length $after_length]
foreach limit $slack_limits {
  puts [format "scan reorder: %d scan inputs below %.2f ns of hold slack before, %d after" \
    [count_below $before_slacks $limit] $limit [count_below $after_slacks $limit]]
}
