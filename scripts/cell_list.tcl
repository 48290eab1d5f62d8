# Cell list of one layout stage

# Read the corner's views ahead of the design when hold slack is asked for
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ne ""} {
  set platform $::env(PLATFORM_DIR)
  set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  lassign [dict get $views $corner] cells srams
  read_liberty $platform/lib/$cells.lib
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $platform/lib/${sram}_$srams.lib
  }
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT)
file mkdir $out_dir

# Write every instance with its master and area
set out [open $out_dir/cells_$::env(STAGE).tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  puts $out "[$inst getName]\t[$master getName]\t[format %.3f $area]\t[expr {[$master isBlock] ? "block" : "cell"}]"
}
close $out
puts "cell list: [llength [$block getInsts]] instances of $::env(STAGE) in $out_dir/cells_$::env(STAGE).tsv"

if {$corner eq ""} { exit }

# Hold buffers and the endpoints they serve, with hold slack at one corner
# A chain of hold buffers is followed to the first pin that is not a hold buffer's, and the
# endpoint group is named by that pin: an SRAM pin, a flop's data or scan data pin, logic or a port.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

set out [open $out_dir/hold_$corner.tsv w]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set current $inst
  set group dangling
  set endpoint ""
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [output_net $current]
    if {$net eq ""} break
    if {[llength [$net getBTerms]]} {
      set group port
      set endpoint [[lindex [$net getBTerms] 0] getName]
      break
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[llength $loads] == 1 && [string match hold* [$load_inst getName]]} {
      set current $load_inst
      continue
    }
    set master [$load_inst getMaster]
    set pin [[$load getMTerm] getName]
    set endpoint [$load_inst getName]/$pin
    set unit [lindex [split [$load_inst getName] .] 0]
    if {![regexp {^(u_|g_lane)} $unit]} { set unit "repair buffer" }
    if {[$master isBlock]} {
      set group "sram [regsub {\[.*} $pin {}]"
    } elseif {[regexp {dfr|dll} [$master getName]]} {
      set group "flop $pin $unit"
    } else {
      set group "logic $unit"
    }
    break
  }
  set slack ""
  if {$endpoint ne "" && $group ne "port"} {
    set slack [get_property [get_pins $endpoint] slack_min]
  }
  puts $out "[$inst getName]\t$group\t$endpoint\t$slack"
}
close $out
puts "cell list: hold buffers and their endpoints at $corner in $out_dir/hold_$corner.tsv"
