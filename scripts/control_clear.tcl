# Clear of the control registers

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(PROJECT_ROOT)/scripts/corner_views.tcl
read_corner_views $platform $corner "control clear"
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the kit's parasitics of the corner
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
  error "control clear: no parasitics of the $corner corner (SPEF)"
}
read_spef $::env(SPEF)

# Find the bus reset's view and the registers of CTRL and the steps
# CTRL holds bits 0 to 2 and 8 to 13, and each of the four steps 12 bits.
set block [ord::get_db_block]
set groups [dict create \
  view {u_regs.u_reset.config_q* u_regs.u_reset.config_sync_q*} \
  control {u_regs.u_ctrl_low.* u_regs.u_ctrl_irq.* u_regs.g_step*}]
set expected [dict create view 2 control 57]
foreach group [dict keys $groups] {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[$master findMTerm GATE] ne "NULL"} continue
    foreach pattern [dict get $groups $group] {
      if {[string match $pattern [$inst getName]]} { lappend found $inst; break }
    }
  }
  if {[llength $found] != [dict get $expected $group]} {
    error [format "control clear: %d %s registers, not %d" [llength $found] $group [dict get $expected $group]]
  }
  dict set registers $group $found
  puts [format "control clear: %d %s registers" [llength $found] $group]
}

# Check that no clear or set pin of them is driven but by a tie cell
foreach group [dict keys $registers] {
  foreach inst [dict get $registers $group] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {RESET_B SET_B}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "control clear: [$inst getName]/$pin is not connected" }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
      }
      if {$driver eq "" || ![string match *tiehi* [$driver getName]]} {
        error "control clear: [$inst getName]/$pin is driven by [$net getName], not by a tie cell"
      }
    }
  }
}
puts "control clear: every clear and set pin of them is tied off"

# Time the clear into the registers and out to their readers
proc pins_of {insts name} {
  return [get_pins [lmap inst $insts { string cat [$inst getName] / $name }]]
}
set view_clocks [pins_of [dict get $registers view] CLK]
set control_ends [pins_of [dict get $registers control] D]
set control_clocks [pins_of [dict get $registers control] CLK]
set failed 0
foreach {name from to} [list \
  "view to control" [list -from $view_clocks] [list -to $control_ends] \
  "control to clk" [list -from $control_clocks] [list -to [get_clocks clk]] \
  "control to s_axi_aclk" [list -from $control_clocks] [list -to [get_clocks s_axi_aclk]]] {
  foreach side {max min} {
    set ends [find_timing_paths {*}$from {*}$to -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} { error "control clear: no $side path $name at $corner" }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set least [get_property $worst slack]
    puts [format "control clear: %s %s at %s, %d endpoints, worst %+.3f ns, %s to %s" \
      $name [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $ends] $least \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$least < 0} {
      puts [format "control clear: %s %s misses by %.3f ns at %s" $name \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {-$least}] $corner]
      set failed 1
    }
  }
}
if {$failed} { error "control clear: a path of the clear misses at $corner" }
puts "control clear: passed"
