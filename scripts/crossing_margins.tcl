# Crossing margins of the two clocks

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(PROJECT_ROOT)/scripts/corner_views.tcl
read_corner_views $platform $corner "crossing margins"
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the kit's parasitics of the corner
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
  error "crossing margins: no parasitics of the $corner corner (SPEF)"
}
read_spef $::env(SPEF)

# Measure both register means
foreach clock {clk s_axi_aclk} {
  set pins [lindex [dict values [::clock_arrival::sinks $clock]] 0]
  if {![dict size $pins]} { error "crossing margins: no register of $clock has a clock arrival" }
  dict set means $clock [::clock_arrival::mean $pins]
  puts [format "crossing margins: %s at %s, %d registers, mean %.3f ns" $clock $corner [dict size $pins] [dict get $means $clock]]
}
set apart [expr {[dict get $means clk] - [dict get $means s_axi_aclk]}]
puts [format "crossing margins: clk's mean less s_axi_aclk's %+.3f ns at %s" $apart $corner]

# Time the crossing paths both ways
# Port paths take their budget from one clock's mean and are left to the port spread.
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    set ends [lmap end $ends {
      if {[[get_property $end startpoint] is_top_level_port] || [[$end pin] is_top_level_port]} continue
      set end
    }]
    if {![llength $ends]} { error "crossing margins: no $side path from a register of $from to one of $to" }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set least [get_property $worst slack]
    set near 0
    foreach end $ends {
      if {[get_property $end slack] < $least + 0.1} { incr near }
    }
    dict set margins $from,$side $least
    puts [format "crossing margins: %s to %s %s at %s, %d endpoints, worst %+.3f ns (%d within 0.1 ns of it), %s to %s" \
      $from $to [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $ends] $least $near \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# Turn the margins into a range of the difference of the means
# Moving every s_axi_aclk register later by t takes t from the hold of clk to s_axi_aclk and from
# the setup of s_axi_aclk to clk, and gives it to the other two. The delay that moves them has no
# common path with clk, so the late derate scales a later clock and the early derate an earlier one.
set later [expr {min([dict get $margins clk,min], [dict get $margins s_axi_aclk,max]) / 1.05}]
set earlier [expr {min([dict get $margins clk,max], [dict get $margins s_axi_aclk,min]) / 0.95}]
puts [format "crossing margins: s_axi_aclk may move %.3f ns later or %.3f ns earlier at %s" $later $earlier $corner]
puts [format "crossing margins: the margins allow clk's mean less s_axi_aclk's from %+.3f to %+.3f ns at %s" \
  [expr {$apart - $later}] [expr {$apart + $earlier}] $corner]

# Hold the means to the specification's bound
set bounds {slow 0.36 typ 0.19 fast 0.10}
set bound [expr {[info exists ::env(CROSSING_LIMIT)] ? $::env(CROSSING_LIMIT) : [dict get $bounds $corner]}]
puts [format "crossing margins: means %.3f ns apart against the bound of %.3f ns at %s" [expr {abs($apart)}] $bound $corner]
if {abs($apart) > $bound} {
  error [format "crossing margins: the means lie %.3f ns apart at %s, over the bound of %.3f ns" [expr {abs($apart)}] $corner $bound]
}
dict for {key margin} $margins {
  lassign [split $key ,] from side
  if {$margin < 0} {
    error [format "crossing margins: %s of the paths from %s misses by %.3f ns at %s" \
      [expr {$side eq "max" ? "setup" : "hold"}] $from [expr {-$margin}] $corner]
  }
}
puts "crossing margins: passed"
