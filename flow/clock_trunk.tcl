# Clock trunk of clk

# The flow sources this file inside a proc, so what the procs below share lives in ::trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$master eq "NULL"} { error "clock trunk: no cell $::env(CLOCK_TRUNK_BUFFER)" }
set taps $::env(CLOCK_TAPS)
array set ::trunk [list block $block master $master \
  segment [expr {round($::env(CLOCK_TRUNK_SEGMENT) * $dbu)}] rows {} fixed {} cells {}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set slice [expr {double([$core dx]) / $taps}]
if {$taps < 2 || $taps & ($taps - 1)} { error "clock trunk: CLOCK_TAPS must be a power of two, not $taps" }

# Collect the free places of the rows
# A trunk buffer may stand on any site of a row that no fixed cell takes. Placed cells that it
# covers are moved aside by the legalization below.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::trunk(rows) [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::trunk(fixed) [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the nearest free site to a point
proc trunk_site {x y width} {
  set best {}
  set best_cost inf
  foreach row $::trunk(rows) {
    lassign $row row_x row_y row_end site orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} continue
    set last [expr {$row_end - $width}]
    if {$last < $row_x} continue
    set start [expr {min(max($x, $row_x), $last)}]
    set start [expr {$row_x + (($start - $row_x) / $site) * $site}]
    set taken [expr {[dict exists $::trunk(fixed) $row_y] ? [dict get $::trunk(fixed) $row_y] : {}}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 14 -14 20 -20 30 -30} {
      set left [expr {$start + $step * $site}]
      set right [expr {$left + $width}]
      if {$left < $row_x || $right > $row_end} continue
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
      }
      if {!$free} continue
      set cost [expr {abs($left - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $left $row_y $orient]
      }
      break
    }
  }
  if {$best eq {}} { error "clock trunk: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
  return $best
}

# Place one fixed trunk buffer and return the net that it drives
proc trunk_buffer {name x y input} {
  set width [$::trunk(master) getWidth]
  lassign [trunk_site $x $y $width] left bottom orient
  set inst [odb::dbInst_create $::trunk(block) $::trunk(master) $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::trunk(fixed) $bottom [list $left [expr {$left + $width}]]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::trunk(block) ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk(cells) $name
  return $output
}

# Run a buffered wire along one axis, a repeater every segment
proc trunk_run {name input from to fixed vertical} {
  set length [expr {abs($to - $from)}]
  set pieces [expr {max(1, int(ceil(double($length) / $::trunk(segment))))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set place [expr {$from + ($to - $from) * $piece / $pieces}]
    set point [expr {$vertical ? [list $fixed $place] : [list $place $fixed]}]
    set net [trunk_buffer ${name}_$piece {*}$point $net]
  }
  return $net
}

# Take the sinks off clk before the trunk joins it
set clock_net [$block findNet clk]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $sinks { $iterm disconnect }

# Build the spine from the port up to the centre line
set port [$block findBTerm clk]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set root [trunk_buffer clk_trunk_root $port_x [expr {[$core yMin] + 1}] $clock_net]
set spine [trunk_run clk_trunk_spine $root [$core yMin] $centre_y $port_x 1]

# Split east and west, level by level
# Each branch is as long as its mirror, so every tap sees the same wire and the same buffers,
# apart from the few microns that a buffer moves to clear a macro.
set level_nets [list $spine]
set level_x [list $centre_x]
for {set span [expr {$taps / 2}]; set level 1} {$span >= 1} {set span [expr {$span / 2}]; incr level} {
  set next_nets {}
  set next_x {}
  set reach [expr {$slice * $span / 2.0}]
  foreach net $level_nets x $level_x {
    foreach side {-1 1} {
      set to [expr {round($x + $side * $reach)}]
      set index [llength $next_nets]
      lappend next_nets [trunk_run clk_trunk_${level}_$index $net $x $to $centre_y 0]
      lappend next_x $to
    }
  }
  set level_nets $next_nets
  set level_x $next_x
}

# Name the taps from west to east
set tap_nets {}
foreach net $level_nets {
  set name clk_tap_[llength $tap_nets]
  $net rename $name
  lappend tap_nets $name
}
puts "clock trunk: [llength $::trunk(cells)] buffers, $taps taps of [format %.1f [expr {$slice / $dbu}]] um"

# Hang each slice of sinks on its tap
set counts [lrepeat $taps 0]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [expr {min($taps - 1, max(0, int(($x - [$core xMin]) / $slice)))}]
  $iterm connect [$block findNet [lindex $tap_nets $index]]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}
puts "clock trunk: sinks per tap $counts"

# Keep the trunk and legalize around it
set_dont_touch [get_cells $::trunk(cells)]
detailed_placement

# Build the gated trees from the innermost gates out
# With a list of nets the tree builder leaves every net behind a clock gate as it stands, and it
# balances a net only against the trees that already stand below it. Building the deepest gated
# nets first lets each outer net, and the taps last, allow for the delay behind their gates.
# These trees take no inverters, since the flow copies every clock inverter out to its loads
# before its own tree step.
proc gate_depth {inst} {
  set name [$inst getName]
  if {![info exists ::trunk(depth,$name)]} {
    set level 1
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
        set level [expr {1 + [gate_depth $driver]}]
      }
    }
    set ::trunk(depth,$name) $level
  }
  return $::trunk(depth,$name)
}
set gated_levels {}
set first_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set level [gate_depth $inst]
  dict lappend gated_levels $level [$gated getName]
  if {$level == 1 && [string match clk_tap_* [[[$inst findITerm CLK] getNet] getName]]} { lappend first_gates $inst }
}
foreach level [lsort -integer -decreasing [dict keys $gated_levels]] {
  set nets [dict get $gated_levels $level]
  puts "clock trunk: trees on [llength $nets] nets behind gates of level $level"
  clock_tree_synthesis {*}$::env(CTS_ARGS) -no_inverters -clk_nets $nets
}
estimate_parasitics -placement

# Find the gates with deep trees behind them
# Times are read at one edge throughout, so the edge drops out of the differences.
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    set master [[$inst getMaster] getName]
    if {$output ne "" && [regexp {^sg13g2_(s?lgcp|buf|inv)} $master]} {
      lappend pins {*}[leaf_pins $output]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}
set depths {}
foreach inst $first_gates {
  set clock [get_property [get_pins [$inst getName]/CLK] arrival_max]
  set leaves [lmap pin [leaf_pins [[$inst findITerm GCLK] getNet]] { get_property [get_pins $pin] arrival_max }]
  if {![llength $leaves]} continue
  lappend depths [list [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves] - $clock}] $inst]
}
set depths [lsort -real -index 0 $depths]
set typical [lindex $depths [expr {[llength $depths] / 2}] 0]
set lead_gates {}
foreach item $depths {
  lassign $item depth inst
  if {$depth > $typical + $::env(CLOCK_LEAD_MIN)} {
    lappend lead_gates $inst
    puts [format "clock trunk: %s has %.3f ns behind it, %.3f ns more than a typical gate" [$inst getName] $depth [expr {$depth - $typical}]]
  }
}

# Feed those gates from the port on a lead of their own
# The lead runs beside the spine and along the centre line on longer pieces of a larger buffer,
# to reach the gates as early as it can.
set lead_nets {}
if {[llength $lead_gates]} {
  set ::trunk(master) [[ord::get_db] findMaster $::env(CLOCK_LEAD_BUFFER)]
  set ::trunk(segment) [expr {round($::env(CLOCK_LEAD_SEGMENT) * $dbu)}]
  set xs [lmap inst $lead_gates { lindex [$inst getLocation] 0 }]
  set lead_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set lead [trunk_buffer clk_lead_root $port_x [expr {[$core yMin] + 1}] $clock_net]
  set lead [trunk_run clk_lead_spine $lead [$core yMin] $centre_y $port_x 1]
  set lead [trunk_run clk_lead $lead $centre_x $lead_x $centre_y 0]
  $lead rename clk_lead
  foreach inst $lead_gates {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $lead
  }
  lappend lead_nets clk_lead
  set_dont_touch [get_cells $::trunk(cells)]
  detailed_placement
}
puts "clock trunk: [llength $::trunk(cells)] trunk buffers, [llength $lead_gates] gates on a lead"

# Leave the taps to the flow
set clock_nets [concat $tap_nets $lead_nets s_axi_aclk]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
