# Saturation flags on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set new_cells {}
set touched [dict create]
set scan_links {}
set room_buffers {}

# Names and lookups
# Database names keep the escaped brackets of the netlist.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Find a register of the RTL, whatever suffix synthesis gave its flop
proc find_reg {name} {
  set found {}
  foreach suffix {_DFF_PP0_ _DFFE_PP0P_} {
    set inst [$::block findInst "[db_name $name]\$$suffix"]
    if {$inst ne "NULL"} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: register $name matches [llength $found] flops" }
  return [lindex $found 0]
}

# Find bit BIT of a gated_register, which splits its width into gates of at most eight flops
proc find_gated {prefix width bit} {
  set gates [expr {($width + 7) / 8}]
  for {set gate 0} {$gate < $gates} {incr gate} {
    set low [expr {$gate * $width / $gates}]
    set high [expr {($gate + 1) * $width / $gates - 1}]
    if {$bit >= $low && $bit <= $high} {
      return [find_reg "$prefix.g_gate\[$gate\].bits_q\[[expr {$bit - $low}]\]"]
    }
  }
  error "eco: bit $bit lies outside $prefix"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return $net
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Record the released nets before any change
set released [dict create]
foreach net [$block getNets] {
  dict set released [$net getName] 1
}

# Find a net with the same signal and room for one more input
# Candidates are the net and the nets of the buffers above and below it. The net itself is
# taken if it has room, else the candidate whose driver lies nearest to the point given.
proc same_signal {net} {
  set found [list $net]
  set frontier [list $net]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
        set other [pin_net $cell [expr {[$iterm isInputSignal] ? "X" : "A"}]]
        if {$other ni $found} {
          lappend found $other
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc tap {net {point {}}} {
  if {[sinks $net] < $::fanout_limit} { return $net }
  set best ""
  set best_distance 1e12
  foreach candidate [same_signal $net] {
    if {[sinks $candidate] >= $::fanout_limit} continue
    set distance 0
    if {$point ne {}} {
      lassign [centre [driver $candidate]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best [make_room $net] }
  return $best
}

# Make room on a full net that has no buffer with room
# A new buffer takes over the two inputs farthest from the driver and sits between them.
proc make_room {net} {
  lassign [centre [driver $net]] x0 y0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  set moved [lrange [lsort -real -decreasing -index 0 $loads] 0 1]
  set name "eco_room_[llength $::new_cells]"
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
  $buffer setLocation [expr {int(([lindex $moved 0 2] + [lindex $moved 1 2]) / 2)}] \
    [expr {int(([lindex $moved 0 3] + [lindex $moved 1 3]) / 2)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $::block "${name}_y"]
  [$buffer findITerm X] connect $out
  foreach item $moved {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  lappend ::new_cells $buffer
  lappend ::room_buffers [list $name [$net getName]]
  touch $net
  puts "eco: $name takes two inputs of [$net getName], which drove eight"
  return $out
}

# Connect an input pin, through tap where the net is a released one
proc attach {iterm net} {
  if {[dict exists $::released [$net getName]]} {
    set cell [$iterm getInst]
    set point [expr {[$cell getPlacementStatus] eq "NONE" ? {} : [centre $cell]}]
    set net [tap $net $point]
    touch $net
  }
  $iterm connect $net
}

# Add a cell named eco_NAME whose output drives the new net eco_NAME_y
proc gate {master_name name args} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master "eco_$name"]
  foreach {pin net} $args {
    attach [$inst findITerm $pin] $net
  }
  set out [odb::dbNet_create $::block "eco_${name}_y"]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $out
    }
  }
  lappend ::new_cells $inst
  return $out
}

# Add a scan flop under its register name, beside a released cell
# Clock, scan and reset pins are connected later, once the flop has its place.
proc flop {name beside d_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] "[db_name $name]\$_DFF_PP0_"]
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  attach [$inst findITerm D] $d_net
  set out [odb::dbNet_create $::block "[db_name $name]"]
  [$inst findITerm Q] connect $out
  lappend ::new_cells $inst
  lappend ::new_flops $inst
  return $inst
}

# Route the D input of a released flop to a new net
proc redirect_d {flop net} {
  set iterm [$flop findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Keep a copy of the wire of every net on a pin
# The abstract LEF gives antenna figures of each pin's net, so these wires must stay as released.
# A copy is detached from a shadow net, and a detached wire can only be attached again, once.
proc wire_signature {wire} {
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc keep_wire {net} {
  set shadow [odb::dbNet_create $::block "eco_kept_[incr ::kept_count]"]
  set copy [odb::dbWire_create $shadow]
  $copy append [$net getWire]
  $copy detach
  dict set ::kept_wires [$net getName] [list $copy $shadow [wire_signature [$net getWire]]]
}

set kept_wires [dict create]
set kept_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  keep_wire $net
}
puts "eco: kept the wires of [dict size $kept_wires] pin nets"

# Take out the fill cells and start the incremental route
# The router's settings are those of the flow.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set new_flops {}
set flags {}

# Full-scale flags of each lane
for {set lane 0} {$lane < 8} {incr lane} {
  set prefix "g_lane\[$lane\].u_correct"

  # cor_q at -8192 or +8191: bits 12 to 0 all equal to the inverse of bit 13
  set cor {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend cor [pin_net [find_gated "$prefix.u_cor_q" 14 $bit] Q]
  }
  set cor_valid_flop [find_reg "$prefix.cor_q_valid"]
  set tag "l${lane}_cor"
  set ones_low [gate sg13g2_and4_1 ${tag}_one0 A [lindex $cor 0] B [lindex $cor 1] C [lindex $cor 2] D [lindex $cor 3]]
  set ones_mid [gate sg13g2_and4_1 ${tag}_one1 A [lindex $cor 4] B [lindex $cor 5] C [lindex $cor 6] D [lindex $cor 7]]
  set ones_high [gate sg13g2_and4_1 ${tag}_one2 A [lindex $cor 8] B [lindex $cor 9] C [lindex $cor 10] D [lindex $cor 11]]
  set ones [gate sg13g2_and4_1 ${tag}_ones A $ones_low B $ones_mid C $ones_high D [lindex $cor 12]]
  set zeros_low [gate sg13g2_nor4_1 ${tag}_zero0 A [lindex $cor 0] B [lindex $cor 1] C [lindex $cor 2] D [lindex $cor 3]]
  set zeros_mid [gate sg13g2_nor4_1 ${tag}_zero1 A [lindex $cor 4] B [lindex $cor 5] C [lindex $cor 6] D [lindex $cor 7]]
  set zeros_high [gate sg13g2_nor4_1 ${tag}_zero2 A [lindex $cor 8] B [lindex $cor 9] C [lindex $cor 10] D [lindex $cor 11]]
  set top_low [gate sg13g2_inv_1 ${tag}_top_low A [lindex $cor 12]]
  set zeros [gate sg13g2_and4_1 ${tag}_zeros A $zeros_low B $zeros_mid C $zeros_high D $top_low]
  set full [gate sg13g2_mux2_1 ${tag}_full A0 $ones A1 $zeros S [lindex $cor 13]]
  set cor_flag [gate sg13g2_and2_1 ${tag}_flag A $full B [pin_net $cor_valid_flop Q]]

  # Own sample in dist_q at -2048 or +2047, read from its Booth digits {two, one, negative}
  # Each digit bit feeds one gate, because several of these nets already drive seven or eight.
  set digits {}
  for {set bit 0} {$bit < 18} {incr bit} {
    lappend digits [pin_net [find_gated "$prefix.g_source\[$lane\].g_read.u_dist_q" 18 $bit] Q]
  }
  set dist_valid_flop [find_reg "$prefix.dist_q_valid"]
  set tag "l${lane}_src"
  set sign [gate sg13g2_buf_2 ${tag}_sign A [lindex $digits 15]]
  set differ {}
  foreach bit {0 3 6 9 12 1} {
    lappend differ [gate sg13g2_xor2_1 ${tag}_differ$bit A [lindex $digits $bit] B $sign]
  }
  set differ_low [gate sg13g2_and4_1 ${tag}_differ_low A [lindex $differ 0] B [lindex $differ 1] C [lindex $differ 2] D [lindex $differ 3]]
  set low_bits [gate sg13g2_nor4_1 ${tag}_low A [lindex $digits 4] B [lindex $digits 7] C [lindex $digits 10] D [lindex $digits 13]]
  set top_one [gate sg13g2_inv_1 ${tag}_top_one A [lindex $digits 16]]
  set differ_high [gate sg13g2_and4_1 ${tag}_differ_high A [lindex $differ 4] B [lindex $differ 5] C $low_bits D $top_one]
  set src_flag [gate sg13g2_and3_1 ${tag}_flag A $differ_low B $differ_high C [pin_net $dist_valid_flop Q]]

  # Register both flags on the lane's reset
  set reset [pin_net $cor_valid_flop RESET_B]
  set cor_reg [flop "$prefix.cor_full_q" $cor_valid_flop $cor_flag]
  set src_reg [flop "$prefix.src_full_q" $dist_valid_flop $src_flag]
  dict set resets [$cor_reg getName] $reset
  dict set resets [$src_reg getName] $reset
  lappend flags [list $lane cor $cor_reg] [list $lane src $src_reg]
}

# Register file: picked access and its decoded word address
# The terms are rebuilt from the held registers, as the released decode computes them.
set regs "u_regs"
set crossing [pin_net [find_reg "$regs.crossing_q"] Q]
set write_held [gate sg13g2_and3_1 write_held A [pin_net [find_reg "$regs.aw_held_q"] Q] \
  B [pin_net [find_reg "$regs.w_held_q"] Q] C [gate sg13g2_inv_1 b_idle A [pin_net [find_reg "$regs.b_valid_q"] Q]]]
set crossing_idle [gate sg13g2_inv_1 crossing_idle A $crossing]
set pick_write [gate sg13g2_and2_1 pick_write A $write_held B $crossing_idle]
set pick_read [gate sg13g2_and4_1 pick_read A $crossing_idle B [gate sg13g2_inv_1 write_idle A $write_held] \
  C [pin_net [find_reg "$regs.ar_held_q"] Q] D [gate sg13g2_inv_1 r_idle A [pin_net [find_reg "$regs.r_valid_q"] Q]]]

# Word address bits 15 to 2 of the held write and read addresses
foreach side {aw ar} {
  set word {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend word [pin_net [find_gated "$regs.u_${side}_addr" 14 $bit] Q]
  }
  set high_a [gate sg13g2_nor4_1 ${side}_high0 A [lindex $word 6] B [lindex $word 7] C [lindex $word 8] D [lindex $word 9]]
  set high_b [gate sg13g2_nor4_1 ${side}_high1 A [lindex $word 10] B [lindex $word 11] C [lindex $word 12] D [lindex $word 13]]

  # Offset 0x044, word 0x11
  set low [gate sg13g2_nor4_1 ${side}_low11 A [lindex $word 5] B [lindex $word 3] C [lindex $word 2] D [lindex $word 1]]
  set ones [gate sg13g2_and2_1 ${side}_ones11 A [lindex $word 4] B [lindex $word 0]]
  set is_sat($side) [gate sg13g2_and4_1 ${side}_is_sat A $high_a B $high_b C $low D $ones]

  # Offset 0x030, word 0x0C
  set low [gate sg13g2_nor4_1 ${side}_low0c A [lindex $word 5] B [lindex $word 4] C [lindex $word 1] D [lindex $word 0]]
  set ones [gate sg13g2_and2_1 ${side}_ones0c A [lindex $word 3] B [lindex $word 2]]
  set is_irq($side) [gate sg13g2_and4_1 ${side}_is_irq A $high_a B $high_b C $low D $ones]

  # Offset 0x004, word 0x01, and for reads offset 0x000
  set low [gate sg13g2_nor4_1 ${side}_low01 A [lindex $word 5] B [lindex $word 4] C [lindex $word 3] D [lindex $word 2]]
  set only_bit0 [gate sg13g2_nor2b_1 ${side}_bit0 A [lindex $word 1] B_N [lindex $word 0]]
  set is_ctrl($side) [gate sg13g2_and4_1 ${side}_is_ctrl A $high_a B $high_b C $low D $only_bit0]
  if {$side eq "ar"} {
    set none [gate sg13g2_nor2_1 ar_bits10 A [lindex $word 1] B [lindex $word 0]]
    set is_id [gate sg13g2_and4_1 ar_is_id A $high_a B $high_b C $low D $none]
  }
}

# Picked accesses at the new offsets, either direction
proc picked {name write_term read_term} {
  global pick_write pick_read
  set either [gate sg13g2_a22oi_1 ${name}_n A1 $pick_write A2 $write_term B1 $pick_read B2 $read_term]
  return $either
}
set pick_sat_n [picked pick_sat $is_sat(aw) $is_sat(ar)]
set pick_sat_low [gate sg13g2_inv_1 pick_sat_low A $pick_sat_n]
set pick_sat_high [gate sg13g2_inv_1 pick_sat_high A $pick_sat_n]
set pick_irq [gate sg13g2_inv_1 pick_irq A [picked pick_irq $is_irq(aw) $is_irq(ar)]]
set pick_ctrl [gate sg13g2_inv_1 pick_ctrl A [picked pick_ctrl $is_ctrl(aw) $is_ctrl(ar)]]
set read_id_n [gate sg13g2_nand2_1 read_id_n A $pick_read B $is_id]

# Write data and strobes held for the write
proc write_data {bit} {
  pin_net [find_gated "u_regs.u_w_data" 36 $bit] Q
}
set sat_write [gate sg13g2_and2_1 sat_write A $pick_write B $is_sat(aw)]
set clear_low [gate sg13g2_and2_1 sat_clear_low A $sat_write B [write_data 32]]
set clear_high [gate sg13g2_and2_1 sat_clear_high A $sat_write B [write_data 33]]
set irq_write [gate sg13g2_and3_1 irq_write A $pick_write B $is_irq(aw) C [write_data 32]]

# Event stretchers for the 16 flags, beside the released ones
set cross_reset [pin_net [find_reg "$regs.u_cross.event_now_q\[0\]"] RESET_B]
set stretcher_place [find_reg "$regs.u_cross.event_now_q\[0\]"]
set status_place [find_reg "$regs.irq_status_q\[0\]"]
set axi_reset [pin_net $status_place RESET_B]
set seen {}
foreach item $flags {
  lassign $item lane kind source
  set event [expr {5 + $lane + ($kind eq "src" ? 8 : 0)}]
  set now [flop "$regs.u_cross.event_now_q\[$event\]" $stretcher_place [pin_net $source Q]]
  set last [flop "$regs.u_cross.event_last_q\[$event\]" $stretcher_place [pin_net $now Q]]
  dict set resets [$now getName] $cross_reset
  dict set resets [$last getName] $cross_reset
  lappend seen [list [expr {$event - 5}] [gate sg13g2_or2_1 seen_$event A [pin_net $now Q] B [pin_net $last Q]]]
  dict set flag_lines [expr {$event - 5}] [list $source $now]
}
set seen [lmap item [lsort -integer -index 0 $seen] {lindex $item 1}]

# SAT_STATUS: set by a stretched flag, cleared by a write of 1 in an enabled byte
set sat_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set clear [gate sg13g2_nand2_1 sat_keep_$bit A [expr {$bit < 8 ? $clear_low : $clear_high}] B [write_data $bit]]
  set next [odb::dbNet_create $block "eco_sat_next_${bit}_y"]
  set sat [flop "$regs.sat_status_q\[$bit\]" $status_place $next]
  dict set resets [$sat getName] $axi_reset
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] "eco_sat_next_$bit"]
  attach [$cell findITerm A1] [pin_net $sat Q]
  attach [$cell findITerm A2] $clear
  attach [$cell findITerm B1] [lindex $seen $bit]
  [$cell findITerm X] connect $next
  lappend new_cells $cell
  lappend sat_flops $sat
}

# IRQ_STATUS bit 5: set by any stretched flag, cleared by bit 5 of a write of 1 with strobe 0
set any_low [gate sg13g2_or4_1 seen_any0 A [lindex $seen 0] B [lindex $seen 1] C [lindex $seen 2] D [lindex $seen 3]]
set any_mid [gate sg13g2_or4_1 seen_any1 A [lindex $seen 4] B [lindex $seen 5] C [lindex $seen 6] D [lindex $seen 7]]
set any_high [gate sg13g2_or4_1 seen_any2 A [lindex $seen 8] B [lindex $seen 9] C [lindex $seen 10] D [lindex $seen 11]]
set any_top [gate sg13g2_or4_1 seen_any3 A [lindex $seen 12] B [lindex $seen 13] C [lindex $seen 14] D [lindex $seen 15]]
set any [gate sg13g2_or4_1 seen_any A $any_low B $any_mid C $any_high D $any_top]
set irq_keep [gate sg13g2_nand2_1 irq_keep A $irq_write B [write_data 5]]
set irq_next [odb::dbNet_create $block "eco_irq_next_y"]
set irq_flop [flop "$regs.irq_status_q\[5\]" $status_place $irq_next]
dict set resets [$irq_flop getName] $axi_reset
set cell [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] "eco_irq_next"]
attach [$cell findITerm A1] [pin_net $irq_flop Q]
attach [$cell findITerm A2] $irq_keep
attach [$cell findITerm B1] $any
[$cell findITerm X] connect $irq_next
lappend new_cells $cell

# CTRL bit 13, bit 5 of u_ctrl_irq, behind the gate of bits 0 to 4
set enable_neighbour [find_gated "$regs.u_ctrl_irq" 5 4]
set enable_flop [flop "$regs.u_ctrl_irq.g_gate\[0\].bits_q\[5\]" $enable_neighbour [write_data 13]]
dict set resets [$enable_flop getName] [pin_net $enable_neighbour RESET_B]
set enable_clock [pin_net $enable_neighbour CLK]
if {[sinks $enable_clock] >= $fanout_limit} { error "eco: the gate of u_ctrl_irq drives [sinks $enable_clock] flops" }
[$enable_flop findITerm CLK] connect $enable_clock
touch $enable_clock

# irq: bit 5 with its enable
set irq_reg [find_reg "$regs.irq_q"]
redirect_d $irq_reg [gate sg13g2_a21o_1 irq_d A1 [pin_net $irq_flop Q] A2 [pin_net $enable_flop Q] B1 [pin_net $irq_reg D]]

# Read data at the new offsets, and bits 9 and 8 of ID for revision 0x02
for {set bit 0} {$bit < 32} {incr bit} {
  set data_flop($bit) [find_gated "$regs.u_r_data" 32 $bit]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set old [pin_net $data_flop($bit) D]
  if {$bit == 8} {
    set old [gate sg13g2_and2_1 read_id_clear A $old B $read_id_n]
  }
  set value [gate sg13g2_a21o_1 read_sat_$bit A1 [expr {$bit < 8 ? $pick_sat_low : $pick_sat_high}] \
    A2 [pin_net [lindex $sat_flops $bit] Q] B1 $old]
  if {$bit == 5} {
    set value [gate sg13g2_a21o_1 read_irq_5 A1 $pick_irq A2 [pin_net $irq_flop Q] B1 $value]
  }
  if {$bit == 9} {
    set value [gate sg13g2_a21o_1 read_id_9 A1 $pick_read A2 $is_id B1 $value]
  }
  if {$bit == 13} {
    set value [gate sg13g2_a21o_1 read_ctrl_13 A1 $pick_ctrl A2 [pin_net $enable_flop Q] B1 $value]
  }
  redirect_d $data_flop($bit) $value
}

# OKAY instead of SLVERR at offset 0x044
set write_error [find_reg "$regs.b_err_q"]
redirect_d $write_error [gate sg13g2_and2_1 b_err_d A [pin_net $write_error D] \
  B [gate sg13g2_nand2_1 b_err_keep A $pick_write B $is_sat(aw)]]
set read_error [find_reg "$regs.r_err_q"]
redirect_d $read_error [gate sg13g2_and2_1 r_err_d A [pin_net $read_error D] \
  B [gate sg13g2_nand2_1 r_err_keep A $pick_read B $is_sat(ar)]]

# Place the gates at the centre of the cells that they connect
# Cells come in the order they were made, so every driver already has a place. Gates keep 40 um
# from the west edge of the core, where the wires of the west pins run to their registers.
set west_limit [expr {[[$block getCoreArea] xMin] + 40000}]
foreach cell $new_cells {
  if {[$cell getPlacementStatus] ne "NONE"} continue
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $cell || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [centre $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { error "eco: [$cell getName] connects no placed cell" }
  $cell setLocation [expr {max($west_limit, int([tcl::mathop::+ {*}$xs] / [llength $xs]))}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $cell setPlacementStatus PLACED
}

# Clock leaves
# A free-running leaf drives flop clock pins and reaches its clock port through buffers and
# inverters alone. Without through_gates the trace stops at a clock gate or any other cell.
proc clock_port {net {through_gates 1}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set cell [driver $net]
    if {$cell eq ""} { return "" }
    set master [[$cell getMaster] getName]
    if {[string match *slgcp* $master]} {
      if {!$through_gates} { return "" }
      set input CLK
    } elseif {!$through_gates && ![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    } else {
      set input A
    }
    set net [pin_net $cell $input]
  }
  return ""
}

set leaves [dict create clk {} s_axi_aclk {}]
set scan_flops [dict create clk {} s_axi_aclk {}]
set leaf_seen [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set net [pin_net $inst CLK]
  lassign [centre $inst] x y
  dict lappend scan_flops [clock_port $net] [list $inst $x $y]
  if {[dict exists $leaf_seen [$net getName]]} continue
  dict set leaf_seen [$net getName] 1
  set port [clock_port $net 0]
  if {$port in {clk s_axi_aclk}} { dict lappend leaves $port $net }
}
foreach port {clk s_axi_aclk} {
  puts "eco: [llength [dict get $leaves $port]] free-running leaves and [llength [dict get $scan_flops $port]] flops of $port"
}

# Hang a flop on the nearest free-running leaf with room within 300 um, or on a new leaf buffer
# A flop whose leaf lies farther than 40 um moves beside the leaf's buffer. A new leaf buffer
# (sg13g2_buf_4, enough for eight flops) joins the parent net of the nearest leaf, if that net
# has room.
proc hang_clock {flop port} {
  lassign [centre $flop] x y
  set best ""
  set best_distance 1e12
  set nearest ""
  set nearest_distance 1e12
  foreach net [dict get $::leaves $port] {
    lassign [centre [driver $net]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {[sinks $net] < $::fanout_limit && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > 300000} {
    set parent [pin_net [driver $nearest] A]
    if {[sinks $parent] >= $::fanout_limit} { error "eco: [$parent getName] above [$nearest getName] is full" }
    set name "eco_leaf_[llength [dict get $::leaves $port]]_$port"
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $parent
    set best [odb::dbNet_create $::block "${name}_y"]
    [$buffer findITerm X] connect $best
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    dict lappend ::leaves $port $best
    touch $parent
    puts "eco: new leaf $name on [$parent getName]"
  } elseif {$best_distance > 40000} {
    $flop setLocation {*}[[driver $best] getLocation]
  }
  [$flop findITerm CLK] connect $best
  touch $best
}

foreach flop $new_flops {
  if {$flop eq $enable_flop} continue
  set port [expr {[string match *u_cross.event_* [$flop getName]] || [string match g_lane* [$flop getName]] ? "clk" : "s_axi_aclk"}]
  hang_clock $flop $port
  dict set flop_clock [$flop getName] $port
}
dict set flop_clock [$enable_flop getName] s_axi_aclk

# Buffer each flag along the line from its lane to its stretcher
# The first buffer sits beside the lane's flop, and the others every 400 um.
set pitch 400000
dict for {index pair} $flag_lines {
  lassign $pair source now
  set iterm [$now findITerm D]
  set previous [$iterm getNet]
  lassign [centre $source] x0 y0
  lassign [centre $now] x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $pitch) + 1}]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set fraction [expr {$step == 0 ? 0.005 : double($step) / $count}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "eco_flag_${index}_$step"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "eco_flag_${index}_${step}_y"]
    [$buffer findITerm X] connect $previous
    $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
  $iterm connect $previous
  puts "eco: flag [expr {$index + 5}] runs [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000}] um through $count buffers"
}

# Find where the chain goes on from a flop's output net
# A hop may pass hold buffers. A buffer that feeds nothing but the hop moves with it, else the chain
# input itself moves. The result is the input to move and the chain input reached.
proc chain_input {iterm} {
  set cell [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [$cell getName]
  expr {($pin eq "SCD" && [string match sg13g2_sdfrbp* [[$cell getMaster] getName]]) ||
        ($pin eq "D" && [string match scan_lockup_* $name]) ||
        ($pin eq "A" && [string match scan_out_buffer_* $name])}
}

proc chain_hop {net {depth 0}} {
  set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $inputs {
    if {[chain_input $iterm]} { return [list $iterm $iterm] }
  }
  if {$depth >= 6} { return "" }
  foreach iterm $inputs {
    set cell [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} continue
    set out [pin_net $cell X]
    set found [chain_hop $out [expr {$depth + 1}]]
    if {$found eq ""} continue
    if {[sinks $out] == 1} { return [list $iterm [lindex $found 1]] }
    return $found
  }
  return ""
}

# Add a delay cell on a new scan hop, beside the cell that it feeds
# A new flop's leaf is not its chain neighbours', so each hop into and out of it takes one
# sg13g2_dlygate4sd1_1 for hold in shift, where the hop has the whole 40 ns period.
proc scan_delay {net sink} {
  set name "eco_scan_[llength $::new_cells]"
  set cell [odb::dbInst_create $::block [$::db findMaster sg13g2_dlygate4sd1_1] $name]
  $cell setLocation {*}[$sink getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set out [odb::dbNet_create $::block "${name}_y"]
  [$cell findITerm X] connect $out
  lappend ::new_cells $cell
  return $out
}

# Link each new flop into the chain right after the nearest released flop of its clock
foreach flop $new_flops {
  set port [dict get $flop_clock [$flop getName]]
  lassign [centre $flop] x y
  set best ""
  set best_distance 1e12
  foreach item [dict get $scan_flops $port] {
    lassign $item candidate fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set link [pin_net $best Q]
  set hop [chain_hop $link]
  if {$hop eq ""} { error "eco: no chain hop after [$best getName]" }
  set moved [lindex $hop 0]
  touch [$moved getNet]
  $moved disconnect
  $moved connect [scan_delay [pin_net $flop Q] [$moved getInst]]
  [$flop findITerm SCD] connect [scan_delay $link $flop]
  touch $link
  lappend scan_links [list [$best getName] [$flop getName]]
  dict set scan_enable [$flop getName] [pin_net $best SCE]
}

# Feed a group of new inputs from a released net
# Up to two join the net through tap, more share new buffers of at most eight loads each.
proc feed {net iterms name} {
  if {[llength $iterms] <= 2} {
    foreach iterm $iterms { attach $iterm $net }
    return
  }
  set groups [expr {([llength $iterms] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $iterms [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set xs [lmap iterm $members {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $members {lindex [centre [$iterm getInst]] 1}]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] "eco_${name}_$group"]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    attach [$buffer findITerm A] $net
    set out [odb::dbNet_create $::block "eco_${name}_${group}_y"]
    [$buffer findITerm X] connect $out
    foreach iterm $members { $iterm connect $out }
    lappend ::new_cells $buffer
  }
}

# Resets and scan enables, grouped by their released source net
set groups [dict create]
dict for {name net} $resets {
  dict lappend groups [list reset [$net getName]] [[$block findInst $name] findITerm RESET_B]
}
set enable_nets [dict create]
dict for {name net} $scan_enable {
  set region [expr {[string match g_lane* $name] ? [lindex [split $name .] 0] : "regs"}]
  if {![dict exists $enable_nets $region]} { dict set enable_nets $region $net }
  dict lappend groups [list enable [[dict get $enable_nets $region] getName]] [[$block findInst $name] findITerm SCE]
}
set count 0
dict for {key iterms} $groups {
  lassign $key kind net_name
  feed [$block findNet $net_name] $iterms "${kind}_[incr count]"
}

# Keep new cells from under the low wires of the pin nets
# A pin under such a wire can only be reached if the router moves the pin net, so the legalizer
# gets a blockage over each Metal1 and Metal2 shape of a pin net that the change leaves alone.
set wire_blockages {}
set shape_itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
dict for {name item} $kept_wires {
  if {[dict exists $touched $name]} continue
  $shape_itr begin [[$block findNet $name] getWire]
  while {[$shape_itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
    lappend wire_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - 500}] [$shape yMin] \
      [expr {[$shape xMax] + 500}] [$shape yMax]]
  }
}

# Legalize the new cells alone
# Every released cell is locked, so the legalizer moves only what the ECO added.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach blockage $wire_blockages { odb::dbBlockage_destroy $blockage }
check_placement -verbose
puts "eco: [llength $new_cells] cells added, [llength $locked] released cells locked, [llength $wire_blockages] wire blockages"

# Route the new and changed nets
# Released nets whose pins changed lose their wires, so that the router draws them anew.
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] released nets touched, $rerouted of them unrouted for the router"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires, with the released cells still locked
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Give the pin nets that the router moved their released wires again
proc restore_moved {} {
  set moved {}
  dict for {name item} $::kept_wires {
    lassign $item copy shadow signature
    set net [$::block findNet $name]
    if {[dict exists $::touched $name] || [wire_signature [$net getWire]] eq $signature} continue
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    odb::dbNet_destroy $shadow
    keep_wire $net
    lappend moved $name
  }
  return $moved
}

proc marker_nets {report} {
  set names {}
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $file
  lsort -unique $names
}

set held [restore_moved]
puts "eco: [llength $held] pin nets take their released wires again: $held"
detailed_route -check_only -output_drc $drc_report

# Route the other nets at each marker again, with the restored pin nets held as special nets
# The router treats the wires of a special net as fixed metal.
for {set round 1} {$round <= 4 && [llength [set nets [marker_nets $drc_report]]] > 0} {incr round} {
  set redrawn 0
  foreach name $nets {
    if {[dict exists $kept_wires $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr redrawn
    }
  }
  puts "eco: round $round, [llength $nets] nets at router markers, $redrawn of them drawn again"
  foreach name $held { [$block findNet $name] setSpecial }
  detailed_route {*}$route_args
  foreach name $held { [$block findNet $name] clearSpecial }
  set moved [restore_moved]
  set held [lsort -unique [concat $held $moved]]
  puts "eco: round $round gave [llength $moved] more pin nets their released wires: $moved"
  detailed_route -check_only -output_drc $drc_report
}
dict for {name item} $kept_wires {
  lassign $item copy shadow signature
  odb::dbWire_destroy $copy
  odb::dbNet_destroy $shadow
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $drc_report

# Timing on extracted wires at both corners, with the committed constraints behind the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -through [get_nets eco_flag_*_y] -group_path_count 4 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_design_area

# Database, scan order and the lists of what changed
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/5_4_eco.sdc

set links [dict create]
foreach pair $scan_links {
  dict lappend links [lindex $pair 0] [lindex $pair 1]
}
set released_chains [open $::env(RELEASED_CHAINS) r]
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
while {[gets $released_chains line] >= 0} {
  puts $chains $line
  if {![regexp {^(\S+) (\S+)$} $line -> chain name]} { error "eco: cannot read the chain line '$line'" }
  if {[dict exists $links $name]} {
    foreach added [lreverse [dict get $links $name]] {
      puts $chains "$chain $added"
    }
  }
}
close $released_chains
close $chains

set cells [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach cell $new_cells {
  lassign [centre $cell] x y
  puts $cells "[$cell getName] [[$cell getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
close $cells
set nets [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets "changed $name"
}
foreach net [$block getNets] {
  if {![dict exists $released [$net getName]]} { puts $nets "added [$net getName]" }
}
close $nets
puts "eco: done"
