# Scan hop timing

# Read the corner's views and the layout
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells srams
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_$srams.lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Time the shift on the placement estimate
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(PROJECT_ROOT)/constraints/shift.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
puts "scan hops: $::env(STAGE_DB) at $corner with [file tail $sdc]"

# Read the chain list
set chains {}
set file [open $::env(CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[scan $line "%d %s" chain name] != 2} { error "scan hops: cannot read '$line'" }
  dict lappend chains $chain $name
}
close $file
puts "scan hops: [dict size $chains] chains, [llength [concat {*}[dict values $chains]]] flops"

# Clock arrival of every register
set arrival {}
foreach clock {clk s_axi_aclk} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} { error "scan hops: no arrivals of $clock" }
  dict for {pin time} [lindex [dict values $found] 0] { dict set arrival [string map {\\ ""} [get_full_name $pin]] $time }
}

# Follow a clock net back to its port, noting clock gates on the way
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[info exists clock_sources($start)]} { return $clock_sources($start) }
  set port ""
  set gated 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input A
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      set gated 1
      set input CLK
    }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} break
    set net [$iterm getNet]
  }
  set clock_sources($start) [list $port $gated]
}

# Nets of the clock path from a leaf up to the port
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
  global net_arrivals block
  if {[info exists net_arrivals($name)]} { return $net_arrivals($name) }
  set net [$block findNet $name]
  set time 0.0
  if {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    with_output_to_variable text { report_arrival $pin }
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
    if {$time eq ""} { error "scan hops: no clock arrival at the driver of $name: $text" }
  }
  set net_arrivals($name) $time
}

# Cell that drives a net, and the hold buffers between it and the load
proc scan_driver {net} {
  set buffers 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $buffers] }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]]} { return [list [$inst getName] $buffers] }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Write one line a hop
set out [open $::env(OUT) w]
puts $out [join {chain position launch capture launch_clock capture_clock launch_leaf capture_leaf launch_gated
  capture_gated distance launch_arrival capture_arrival skew common_arrival uncommon slack hold_buffers through} "\t"]
set hops 0
set buffered 0
set buffer_count 0
dict for {chain names} $chains {
  set previous ""
  set position 0
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} { error "scan hops: $name of chain $chain is not in the layout" }
    set clock_net [[$flop findITerm CLK] getNet]
    lassign [clock_source $clock_net] port gated
    set leaf [[[$clock_net getFirstOutput] getInst] getName]
    set key [string map {\\ ""} $name/CLK]
    if {![dict exists $arrival $key]} { error "scan hops: no clock arrival at $name/CLK" }
    set time [dict get $arrival $key]
    set path [clock_path $clock_net]
    set current [list $name $port $leaf $gated $time [centre $flop] $path]
    if {$previous ne ""} {
      lassign $previous launch launch_port launch_leaf launch_gated launch_time launch_place launch_path
      lassign [scan_driver [[$flop findITerm SCD] getNet]] driver buffers
      set through [expr {$driver eq $launch ? "direct" : $driver}]
      lassign $launch_place x0 y0
      lassign [centre $flop] x1 y1
      set common_time 0.0
      foreach net_name $launch_path {
        if {$net_name in $path} {
          set common_time [net_arrival $net_name]
          break
        }
      }
      set slack [get_property [get_pins $name/SCD] slack_min]
      if {![string is double -strict $slack]} { error "scan hops: no hold slack at $name/SCD" }
      puts $out [join [list $chain $position $launch $name $launch_port $port $launch_leaf $leaf $launch_gated $gated \
        [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [format %.4f $launch_time] [format %.4f $time] \
        [format %.4f [expr {$time - $launch_time}]] [format %.4f $common_time] \
        [format %.4f [expr {$time + $launch_time - 2 * $common_time}]] [format %.4f $slack] $buffers $through] "\t"]
      incr hops
      if {$buffers} {
        incr buffered
        incr buffer_count $buffers
      }
    }
    set previous $current
    incr position
  }
}
close $out
puts "scan hops: $hops hops in $::env(OUT), $buffer_count hold buffers on $buffered of them"
