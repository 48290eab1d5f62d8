# Clock arrival by slice

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $::env(PROJECT_ROOT)/scripts/corner_views.tcl
read_corner_views $platform $corner "clock taps"
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
set sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
if {![file readable $sdc]} { error "clock taps: no constraints for the mode '$mode' at $sdc" }
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the routed wires or estimate them
# Routed stages are timed on the kit's extraction of their DEF, scaled to the corner as sign-off
# scales it. The router's own extraction would take the vias of setRC.tcl, a tenth of the LEF's.
if {$stage in {route eco}} {
  if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
    error "clock taps: no parasitics of $stage at the $corner corner (SPEF)"
  }
  read_spef $::env(SPEF)
} elseif {$stage eq "grt"} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Take the slew limit from the locked limits
# Where the locked limits do not set clock_slew_ps, sign-off's figure for IHP holds, 150 ps at typ.
set slew_limit 0.150
set file [open $::env(PROJECT_ROOT)/signoff/radome_ical.limits.toml]
if {[regexp -line {^\s*clock_slew_ps\s*=\s*([0-9.]+)} [read $file] -> picoseconds]} {
  set slew_limit [expr {$picoseconds / 1000.0}]
}
close $file
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} { set slew_limit $::env(CLOCK_SLEW_LIMIT) }

set block [ord::get_db_block]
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

puts [format "clock taps: %s at %s in %s mode, %d registers of clk, grouped by slice" $stage $corner $mode [dict size $pins]]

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
source $::env(PROJECT_ROOT)/scripts/port_registers.tcl
set port_cells [port_registers bounded]
foreach line [port_register_lines $port_cells $bounded] { puts "clock taps: $line" }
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

# Report the skew as the timer sees it
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# Read the slew at every pin of the clock network
# The walk starts at the clock ports and goes on through every cell whose output carries a clock
# in this mode, buffers, inverters, clock gates and muxes alike, and stops at register and SRAM
# clock pins.
proc pin_kind {inst pin} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  set kind [clock_cell_kind [$master getName]]
  if {$kind eq "gate"} { return gate }
  if {$kind eq "repeater"} { return buffer }
  if {[get_property $pin is_register_clock]} { return register }
  if {[string match sg13g2_mux* [$master getName]]} { return mux }
  return logic
}
set queue {}
foreach source [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]] {
  set bterm [$block findBTerm $source]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock taps: clock source $source is no connected port" }
  lappend queue [$bterm getNet]
}
set seen {}
set slews {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set kind [pin_kind $inst $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} { error "clock taps: no slew at $name at $corner" }
    dict lappend slews $kind [list $slew $name]
    if {$kind in {register sram}} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set driven [get_pins [$inst getName]/[[$output getMTerm] getName]]
      if {[llength [get_property $driven clocks]]} { lappend queue [$output getNet] }
    }
  }
}
if {![dict exists $slews register]} { error "clock taps: no register clock pin on the clock network in $mode mode" }

# Check that every loaded clock net has its wires
# The annotation report lists each driver without parasitics on an indented line.
if {$stage in {route eco}} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "clock taps: cannot read the parasitic annotation report"
  }
  set bare {}
  foreach line [split $text "\n"] {
    if {[string match " *" $line]} { dict set bare [string trim $line] 1 }
  }
  foreach name [dict keys $seen] {
    set net [$block findNet $name]
    set drivers [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    foreach driver $drivers {
      if {[dict exists $bare $driver] && [llength [$net getITerms]] > 1} {
        error "clock taps: clock net $name has no parasitics in $::env(SPEF)"
      }
    }
  }
  puts "clock taps: $unannotated drivers without parasitics, none on the [dict size $seen] clock nets"
}

# Report the worst pin of each kind
# The limit binds at register and SRAM clock pins. Sign-off's clock-pin slew counts the register
# pins alone, so its figure is the register line. Pins inside the trees are held to no limit here.
proc display {name} { string map {\\ ""} $name }
puts [format "%-9s %6s %9s  %s" kind pins "worst ns" pin]
set over {sink {} tree {}}
set tops {}
set count 0
foreach kind {buffer gate mux logic register sram} {
  if {![dict exists $slews $kind]} {
    puts [format "%-9s %6d" $kind 0]
    dict set tops $kind {0.0 none}
    continue
  }
  set sorted [lsort -real -decreasing -index 0 [dict get $slews $kind]]
  dict set tops $kind [lindex $sorted 0]
  incr count [llength $sorted]
  puts [format "%-9s %6d %9.4f  %s" $kind [llength $sorted] [lindex $sorted 0 0] [display [lindex $sorted 0 1]]]
  set group [expr {$kind in {register sram} ? "sink" : "tree"}]
  foreach entry $sorted {
    if {[lindex $entry 0] <= $slew_limit} break
    dict lappend over $group $entry
  }
}
set tree [lindex [lsort -real -decreasing -index 0 [lmap kind {buffer gate mux logic} { dict get $tops $kind }]] 0]
puts [format "clock taps: %s %s %s clock slew at most %.3f ns at register clock pins (%s), %.3f ns at SRAM clock pins (%s), %.3f ns inside the trees (%s), %d pins on %d nets" \
  $stage $corner $mode [lindex [dict get $tops register] 0] [display [lindex [dict get $tops register] 1]] \
  [lindex [dict get $tops sram] 0] [display [lindex [dict get $tops sram] 1]] \
  [lindex $tree 0] [display [lindex $tree 1]] $count [dict size $seen]]
foreach group {sink tree} {
  foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $over $group]] 0 9] {
    puts [format "clock taps: slew %.3f ns at %s" [lindex $entry 0] [display [lindex $entry 1]]]
  }
}
set tree_over [llength [dict get $over tree]]
if {$tree_over} {
  puts [format "clock taps: %d pins inside the trees over %g ns at %s, which the limit leaves out" $tree_over $slew_limit $corner]
}

# Fail on clock pins over the limit, which binds at the typical corner as in sign-off
set sink_over [llength [dict get $over sink]]
if {$sink_over} {
  if {$corner eq "typ"} {
    error [format "clock taps: %d clock pins over %g ns at typ in %s mode" $sink_over $slew_limit $mode]
  }
  puts [format "clock taps: %d clock pins over %g ns at %s, where the limit does not bind" $sink_over $slew_limit $corner]
}
puts "clock taps: done"
