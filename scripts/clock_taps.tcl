# Clock arrival by slice

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} { error "clock taps: no corner '$corner', only [dict keys $views]" }
lassign [dict get $views $corner] cells srams
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_$srams.lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$stage in {route eco}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.150}]
set core [$block getCoreArea]
set slices 16
set slice [expr {double([$core dx]) / $slices}]

# Collect the register arrivals of clk
set arrivals [::clock_arrival::sinks clk]
if {![dict size $arrivals]} { error "clock taps: no register of clk has a clock arrival; is the tree built?" }
set pins [lindex [dict values $arrivals] 0]
set latest [tcl::mathfunc::max {*}[dict values $pins]]
if {$latest < 0.1} { error [format "clock taps: the latest register of clk sees the clock at %.3f ns; is the tree built?" $latest] }
set groups {}
foreach {pin time} $pins {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set index [expr {min($slices - 1, int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $slice))}]
  dict lappend groups $index $time
}

puts [format "clock taps: %s at %s, %d registers of clk, grouped by slice" $stage $corner [dict size $pins]]

# Report each slice
proc spread {times} {
  set sorted [lsort -real $times]
  list [llength $times] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]
}
puts [format "%-8s %6s %8s %8s %8s %8s" slice count least mean most spread]
set means {}
foreach index [lsort -integer [dict keys $groups]] {
  lassign [spread [dict get $groups $index]] count least mean most
  lappend means $mean
  puts [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f" $index $count $least $mean $most [expr {$most - $least}]]
}
lassign [spread [dict values $pins]] count least mean most
puts [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f" all $count $least $mean $most [expr {$most - $least}]]
set means [lsort -real $means]
puts [format "clock taps: %s %s insertion mean %.3f ns, registers from %.3f to %.3f ns, slice means from %.3f to %.3f ns" \
  $stage $corner $mean $least $most [lindex $means 0] [lindex $means end]]

# Kind of a cell on a clock tree: gate, repeater (buffer or inverter) or sink
proc clock_cell_kind {master} {
  if {[string match sg13g2_*lgcp* $master]} { return gate }
  if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} { return repeater }
  return sink
}

# Report the registers behind a clock gate against the free ones
# Each register's clock net is walked up through buffers and inverters to a clock gate or a port.
# The SRAMs, whose clocks come early on purpose, are reported on their own below.
proc gated_by {net} {
  if {[info exists ::gate_of([$net getName])]} { return $::gate_of([$net getName]) }
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [clock_cell_kind [[$inst getMaster] getName]]
    if {$kind eq "gate"} {
      set found [$inst getName]
    } elseif {$kind eq "repeater"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set found [gated_by [$input getNet]] }
      }
    }
  }
  set ::gate_of([$net getName]) $found
  return $found
}
set kinds {gated {} free {}}
foreach {pin time} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  dict lappend kinds [expr {[gated_by $net] ne "" ? "gated" : "free"}] $time
}
foreach kind {gated free} {
  if {![llength [dict get $kinds $kind]]} { error "clock taps: no $kind register of clk" }
  lassign [spread [dict get $kinds $kind]] count least mean most
  dict set kind_means $kind $mean
  puts [format "clock taps: %s registers of clk, %d, least %.3f, mean %.3f, most %.3f ns" $kind $count $least $mean $most]
}
puts [format "clock taps: gated registers' mean %+.3f ns from the free ones'" \
  [expr {[dict get $kind_means gated] - [dict get $kind_means free]}]]

# Report s_axi_aclk and the crossing registers
dict for {scene aclk_pins} [::clock_arrival::sinks s_axi_aclk] {
  lassign [spread [dict values $aclk_pins]] count least mean most
  puts [format "clock taps: s_axi_aclk %d registers, least %.3f, mean %.3f, most %.3f ns" $count $least $mean $most]
}
foreach clock {clk s_axi_aclk} {
  set times {}
  dict for {scene clock_pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $clock_pins {
      if {[string match u_regs.u_cross.* [get_full_name [$pin instance]]]} { lappend times $time }
    }
  }
  if {![llength $times]} { error "clock taps: no crossing register of $clock" }
  lassign [spread $times] count least mean most
  puts [format "clock taps: crossing registers of %s, %d, least %.3f, mean %.3f, most %.3f ns" $clock $count $least $mean $most]
}

# Report the port registers against the mean of their clock
set skipped {scan_en test_mode scan_in* scan_out* clk s_axi_aclk}
set port_cells {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped { if {[string match $pattern $name]} { set skip 1 } }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set ends [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $ends { dict set port_cells [get_full_name $cell] 1 }
}
foreach clock {clk s_axi_aclk} {
  set clock_pins [lindex [dict values [::clock_arrival::sinks $clock]] 0]
  set mean [::clock_arrival::mean $clock_pins]
  set gaps {}
  dict for {pin time} $clock_pins {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend gaps [expr {$time - $mean}] }
  }
  if {![llength $gaps]} { error "clock taps: no port register of $clock" }
  set gaps [lsort -real $gaps]
  puts [format "clock taps: port registers of %s, %d, from %+.3f to %+.3f ns of the mean %.3f ns" \
    $clock [llength $gaps] [lindex $gaps 0] [lindex $gaps end] $mean]
}

# Report the SRAM clock pins
foreach inst [get_cells -hierarchical *u_macro] {
  set pin [get_pins [get_full_name $inst]/A_CLK]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "clock taps: no arrival at [get_full_name $pin]" }
  puts "clock taps: sram [get_full_name $inst] at $early to $late ns"
}

# Check the slew at every pin of the clock trees
# Every net from a clock port down through buffers, inverters and clock gates is walked, and the
# slew is read at each pin on it.
set worst_sink 0.0
set worst_tree 0.0
set over 0
set seen {}
set queue [list [$block findNet clk] [$block findNet s_axi_aclk]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    set worst_tree [expr {max($worst_tree, $slew)}]
    if {[$iterm isOutputSignal]} continue
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {[clock_cell_kind [[$inst getMaster] getName]] ne "sink"} {
      if {$output ne ""} { lappend queue $output }
      continue
    }
    set worst_sink [expr {max($worst_sink, $slew)}]
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 10} { puts [format "clock taps: slew %.3f ns at %s" $slew $name] }
    }
  }
}
puts [format "clock taps: %s %s clock slew at most %.3f ns at clock pins, %.3f ns in the trees, %d nets" \
  $stage $corner $worst_sink $worst_tree [dict size $seen]]

# Report the skew as the timer sees it
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
if {$corner eq "typ" && $over} { error "clock taps: $over clock pins over $slew_limit ns at typ" }
puts "clock taps: done"
