# Sizing ECO on sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_repair.odb 5_4_repair.sdc

# Time as sign-off does
# The flow's reset bypass budget is the repairs' own, so the committed constraints take its place.
set ::clock_tree_built 1
unset_path_exceptions -from [get_ports {rst_n s_axi_aresetn}]
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Worst setup path end and worst hold slack
proc worst_setup {} {
  return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

proc worst_hold {} {
  return [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
}

# Next larger drive of a cell's own family, or nothing
proc larger_drive {master} {
  if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> family drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet ${family}_*] {
    if {![regexp "^${family}_(\\d+)\$" [get_name $cell] -> size]} continue
    if {$size > $drive && ($best eq "" || $size < $best_drive)} {
      set best [get_name $cell]
      set best_drive $size
    }
  }
  return $best
}

set block [ord::get_db_block]
set target $::env(SLACK_ECO_SETUP)
set hold_floor $::env(SLACK_ECO_HOLD)
set start_setup [get_property [worst_setup] slack]
set start_hold [worst_hold]
puts [format "slack eco: start at %+.3f ns setup (slow), %+.3f ns hold (fast)" $start_setup $start_hold]

# Note where every cell stands
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Size up a cell of the worst path at a time while setup gains and hold stays above its floor
# The paths that the routed repair leaves short at sign-off carry long wires, whose capacitance
# sign-off's slow corner takes 1.12 times over, and the repair judges on nominal wires. Only the
# cells' drives change, so the placement moves little and few nets are routed again.
set resized 0
while {1} {
  set end [worst_setup]
  set slack [get_property $end slack]
  if {$slack >= $target} break
  set taken 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match clkbuf* $name]} continue
    set old [[$inst getMaster] getName]
    set new [larger_drive $old]
    if {$new eq ""} continue
    replace_cell $name $new
    set after [get_property [worst_setup] slack]
    set here [get_property [lindex [find_timing_paths -to [get_property $end endpoint] -path_delay max] 0] slack]
    set gained [expr {$after > $slack + 0.0005 || ($after > $slack - 0.0001 && $here > $slack + 0.0005)}]
    if {$gained && [worst_hold] >= $hold_floor} {
      puts [format "slack eco: %s from %s to %s, worst setup %+.3f to %+.3f ns" $name $old $new $slack $after]
      incr resized
      set taken 1
      break
    }
    replace_cell $name $old
  }
  if {!$taken} {
    puts [format "slack eco: no larger drive helps the path to %s at %+.3f ns" \
      [get_full_name [get_property $end endpoint]] $slack]
    break
  }
}
set end_setup [get_property [worst_setup] slack]
set end_hold [worst_hold]
puts [format "slack eco: %d cells resized, %+.3f ns setup, %+.3f ns hold on the start's wires" \
  $resized $end_setup $end_hold]

# Legalize and route again the nets of every cell that changed or moved
detailed_placement
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[list [$inst getLocation] [[$inst getMaster] getName]] eq [dict get $before $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "slack eco: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_repair.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
