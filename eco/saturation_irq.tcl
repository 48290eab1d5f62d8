# Saturation interrupt fix on the spare cells of release 2.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set touched [dict create]
set lost [dict create]
set new_pins {}
set used [dict create]
set cut [dict create]
set plan_lines {}

# Names and lookups
# Database names keep the escaped brackets of the netlist.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_reg {name} {
  set found {}
  foreach suffix {_DFF_PP0_ _DFFE_PP0P_} {
    set inst [$::block findInst "[db_name $name]\$$suffix"]
    if {$inst ne "NULL"} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: register $name matches [llength $found] flops" }
  return [lindex $found 0]
}

# Bit BIT of a gated_register, whose gates hold at most eight flops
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc master {inst} {
  [$inst getMaster] getName
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc note {line} {
  puts "eco: $line"
  lappend ::plan_lines $line
}

# Lanes: next state, kept state and event of each SAT_STATUS bit
# Each bit's next state is a NAND of the inverted event and the inverted kept state. The kept
# input is the one whose gate reads the flop's own output.
set lanes {}
for {set lane 0} {$lane < 16} {incr lane} {
  set flop [find_reg "u_regs.sat_status_q\[$lane\]"]
  set state [pin_net $flop Q]
  set next [pin_net $flop D]
  set gate [driver $next]
  if {[master $gate] ne "sg13g2_nand2_1"} { error "eco: lane $lane next state from [master $gate]" }
  set kept ""
  set event ""
  foreach net [input_nets $gate] {
    if {$state in [input_nets [driver $net]]} { set kept $net } else { set event $net }
  }
  if {$kept eq "" || $event eq ""} { error "eco: lane $lane has no kept or event term" }
  dict set lanes $lane [dict create next $next kept $kept event $event at [centre $gate]]
  note "lane $lane: next [$next getName], kept_n [$kept getName], event_n [$event getName]"
}

# SATURATION's set term: a NOR4 of four NAND4s over the lanes' inverted events
set irq [find_reg "u_regs.irq_status_q\[5\]"]
set irq_state [pin_net $irq Q]
set any_event_n ""
foreach net [input_nets [driver [pin_net $irq D]]] {
  if {$irq_state ni [input_nets [driver $net]]} { set any_event_n $net }
}
set tree [driver $any_event_n]
if {[master $tree] ne "sg13g2_nor4_1"} { error "eco: SATURATION set term from [master $tree]" }
set events {}
dict for {lane item} $lanes { lappend events [[dict get $item event] getName] }
set covered {}
set tree_pins {}
foreach pin {A B C D} {
  set iterm [$tree findITerm $pin]
  set branch [driver [$iterm getNet]]
  foreach net [input_nets $branch] { lappend covered [$net getName] }
  lappend tree_pins $iterm
}
if {[lsort $covered] ne [lsort $events]} { error "eco: the set term's branches read other nets than the lane events" }
note "SATURATION set term: [$tree getName] ([master $tree]) on [$any_event_n getName], branches over all 16 lane events"

# ID's local read term: the one net that feeds every ID bit above 15 that reads 1, and no bit that reads 0
proc next_inputs {bit} {
  set flop [find_gated u_regs.u_r_data 32 $bit]
  lmap net [input_nets [driver [pin_net $flop D]]] { $net getName }
}
set ones [next_inputs 16]
foreach bit {19 22 25 28 30} {
  set inputs [next_inputs $bit]
  set ones [lmap name $ones { expr {$name in $inputs ? $name : [continue]} }]
}
foreach bit {17 18 20 21 23 24 26 27 29 31} {
  set inputs [next_inputs $bit]
  set ones [lmap name $ones { expr {$name in $inputs ? [continue] : $name} }]
}
if {[llength $ones] != 1} { error "eco: ID read term not found: $ones" }
set id_term [$block findNet [lindex $ones 0]]
set id_flop [find_gated u_regs.u_r_data 32 8]
set id_next [pin_net $id_flop D]
note "ID read term [$id_term getName]; read data bit 8 next state [$id_next getName]"

# Spare groups, from the instance names spare_GROUP_CELL_INDEX
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set cell [string range [master $inst] 7 end]
  if {![regexp "^spare_(.+)_${cell}_\\d+\$" $name -> group]} { error "eco: cannot read spare name $name" }
  dict lappend groups $group $inst
}
proc group_centre {group} {
  set xs 0
  set ys 0
  set insts [dict get $::groups $group]
  foreach inst $insts {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

proc spare {group cell {index 0}} {
  set found [lsort [lmap inst [dict get $::groups $group] {
    expr {[master $inst] eq "sg13g2_$cell" ? [$inst getName] : [continue]}
  }]]
  if {[llength $found] <= $index} { error "eco: group $group has no $cell number $index" }
  return [$::block findInst [lindex $found $index]]
}

# Groups nearest the set term, and lanes for each
# The group farthest out takes its four nearest lanes first.
set tree_at [centre $tree]
set ranked [lsort -integer -index 1 [lmap group [dict keys $groups] { list $group [distance [group_centre $group] $tree_at] }]]
set chosen [lrange $ranked 0 3]
lassign [lindex $ranked 4] next_group next_distance
note "next group out: $next_group, [um $next_distance] um from the set term"
set free [dict keys $lanes]
set plan {}
foreach pair [lreverse $chosen] {
  set group [lindex $pair 0]
  set at [group_centre $group]
  set near [lsort -integer -index 1 [lmap lane $free { list $lane [distance [dict get $lanes $lane at] $at] }]]
  set mine [lmap entry [lrange $near 0 3] { lindex $entry 0 }]
  set free [lmap lane $free { expr {$lane in $mine ? [continue] : $lane} }]
  lappend plan $group $mine
  note "group $group at ([um [lindex $at 0]], [um [lindex $at 1]]) um, [um [lindex $pair 1]] um from the set term: lanes $mine"
}

# Edits
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc tie_net {net} {
  set source [driver $net]
  expr {[master $source] in {sg13g2_tielo sg13g2_tiehi}}
}

# Spares and ties are dont_touch, and an edit must lift the mark for its own change
proc with_touch {objects script} {
  set marked [lmap object $objects { expr {[$object isDoNotTouch] ? $object : [continue]} }]
  foreach object $marked { $object setDoNotTouch 0 }
  uplevel 1 $script
  foreach object $marked { $object setDoNotTouch 1 }
}

# Connect PIN of a spare to NET, cutting it from its tie
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::new_pins $iterm
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![tie_net $old]} { error "eco: [$inst getName]/$pin is on [$old getName], not on a tie" }
    dict lappend ::cut [$old getName] "[$inst getName]/$pin"
    touch $old
    dict set ::lost [$old getName] 1
    with_touch [list $inst $old] { $iterm disconnect }
  }
  with_touch [list $inst $net] { $iterm connect $net }
  touch $net
  dict set ::used [$inst getName] 1
}

proc output {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  with_touch [list $inst] { [$inst findITerm $pin] connect $net }
  lappend ::new_pins [$inst findITerm $pin]
  touch $net
  dict set ::used [$inst getName] 1
  return $net
}

# Shapes of a net's wire, each as its layers, joined by +, and its box, with a via's name
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
  return $via
}

proc shape_layers {shape} {
  if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
  join [lsort -unique [lmap box [[shape_via $shape] getBoxes] { [$box getTechLayer] getName }]] +
}

proc wire_shapes {net} {
  set wire [$net getWire]
  set found {}
  if {$wire eq "NULL"} { return $found }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set item [list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} { lappend item [[shape_via $shape] getName] }
    lappend found $item
  }
  return $found
}

proc wire_layers {net} {
  lsort -unique [concat {*}[lmap shape [wire_shapes $net] { split [lindex $shape 0] + }]]
}

# Layers that the plan lets change: the routing layers up to the ECO's top one, with their vias
set plan_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  lappend plan_layers [$layer getName]
  if {[$layer getName] eq [lindex [split $::env(ECO_ROUTING_LAYERS) -] 1]} break
}

proc outside_plan {shape} {
  foreach layer [split [lindex $shape 0] +] {
    if {$layer ni $::plan_layers} { return 1 }
  }
  return 0
}

# Start the incremental route with every net as released
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Each group: four lanes into one OR term for a branch of the set term
#   t_a = mux2(0, next_a, kept_n_a)            lane a's new event, event and not kept
#   x1  = a21oi(next_b, kept_n_b, t_a)         not (t_a or t_b)
#   n_c = xor2(next_c, kept_n_c)               not t_c
#   n_d = nand2(next_d, kept_n_d)              not t_d
#   p   = nand2(n_c, n_d)                      t_c or t_d
#   x2  = inv(p)
#   y   = o21ai(x1, 0, x2)                     t_a or t_b or t_c or t_d
# An event on a kept bit makes the next state 1 and kept_n 0; a new event makes both 1.
proc lane_net {lane key} {
  dict get [dict get $::lanes $lane] $key
}

foreach {group mine} $plan tree_pin $tree_pins {
  lassign $mine a b c d
  set prefix "eco_sat_$group"
  set mux [spare $group mux2_1 0]
  set aoi [spare $group a21oi_1]
  set xor [spare $group xor2_1]
  set nand_d [spare $group nand2_1 0]
  set nand_p [spare $group nand2_1 1]
  set inv [spare $group inv_2]
  set oai [spare $group o21ai_1]

  wire $mux A1 [lane_net $a next]
  wire $mux S [lane_net $a kept]
  set t_a [output $mux X ${prefix}_t_a]

  wire $aoi A1 [lane_net $b next]
  wire $aoi A2 [lane_net $b kept]
  wire $aoi B1 $t_a
  set x1 [output $aoi Y ${prefix}_x1]

  wire $xor A [lane_net $c next]
  wire $xor B [lane_net $c kept]
  set n_c [output $xor X ${prefix}_n_c]

  wire $nand_d A [lane_net $d next]
  wire $nand_d B [lane_net $d kept]
  set n_d [output $nand_d Y ${prefix}_n_d]

  wire $nand_p A $n_c
  wire $nand_p B $n_d
  set p [output $nand_p Y ${prefix}_p]

  wire $inv A $p
  set x2 [output $inv Y ${prefix}_x2]

  wire $oai A1 $x1
  wire $oai B1 $x2
  set y [output $oai Y ${prefix}_y]

  # Move the set term's branch from the lanes' inverted events to the group
  set old [$tree_pin getNet]
  touch $old
  dict set lost [$old getName] 1
  $tree_pin disconnect
  $tree_pin connect $y
  lappend new_pins $tree_pin
  note "group $group drives [$tree getName]/[[$tree_pin getMTerm] getName], which read [$old getName]"
}

# ID revision 0x03: read data bit 8 takes the ID read term as well
#   next8 = mux2(next8_old, id, id) = next8_old or id
set id_group [lindex [lsort -integer -index 1 [lmap group [dict keys $groups] {
  list $group [distance [group_centre $group] [centre $id_flop]]
}]] 0 0]
set id_mux [spare $id_group mux2_1 1]
set id_pin [$id_flop findITerm D]
touch $id_next
dict set lost [$id_next getName] 1
$id_pin disconnect
lappend new_pins $id_pin
wire $id_mux A0 $id_next

# The ID read term keeps its released wire, which reaches Metal4
# The mux joins it through a tap net that borrows the term's driver pin, the largest of its pins,
# which leaves room beside the term's own via. While the
# router draws the tap, the term's released shapes stand as obstructions, and the cut of its via on
# the borrowed pin as fixed metal. The tap's wire and pins then join the term.
set borrowed [lindex [lmap iterm [$id_term getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
set tap [odb::dbNet_create $block eco_id_term_tap]
$borrowed disconnect
$borrowed connect $tap
touch $tap
wire $id_mux A1 $tap
wire $id_mux S $tap
set id_new [output $id_mux X eco_id_revision]
$id_pin connect $id_new
note "ID read term [$id_term getName] joined at [[$borrowed getInst] getName]/[[$borrowed getMTerm] getName]"
note "ID revision: [$id_mux getName] in group $id_group drives [$id_flop getName]/D"

# Spares used and ties cut
foreach {name pins} $cut {
  set left [llength [lmap iterm [[$block findNet $name] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  note "tie $name: cut [llength $pins] pins ([join $pins {, }]), $left left tied"
  if {$left == 0} { note "tie $name now drives nothing" }
}
note "spares used: [dict size $used]"

# Release 2.1's layers of each changed net
set before [dict create]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  dict set before $name $layers
  note "net $name: [llength [$net getITerms]] pins, released wire on [expr {$layers eq {} ? {no layer} : [join $layers { }]}]"
}

# Route the changed nets within the plan's layers
# A net that lost a pin is routed anew. A net that only gained pins keeps its released wire, and
# the router adds the branches. Every other signal net is held as a special net, whose wires the
# router takes as fixed metal, so that no released wire moves.
set released_outside [dict create]
foreach name [concat [dict keys $touched] [list [$id_term getName]]] {
  dict set released_outside $name [lmap shape [wire_shapes [$block findNet $name]] {
    expr {[outside_plan $shape] ? $shape : [continue]}
  }]
}
foreach name [dict keys $lost] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The incremental global route takes wire off every net whose pins changed, so the ID read term's
# released wire is kept aside on a detached copy and put back before detailed routing, which then
# adds only the new branch.
set id_term_shapes [wire_shapes $id_term]
set shadow [odb::dbNet_create $block eco_id_term_kept]
set kept_wire [odb::dbWire_create $shadow]
$kept_wire append [$id_term getWire]
$kept_wire detach

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -end_incremental

if {[$id_term getWire] ne "NULL"} { odb::dbWire_destroy [$id_term getWire] }
set pin_box [$borrowed getBBox]
set obstructions {}
set tech [[ord::get_db] getTech]
set landing [odb::dbSWire_create $id_term ROUTED]
foreach shape $id_term_shapes {
  lassign $shape layers x0 y0 x1 y1
  set on_pin [expr {$x0 < [$pin_box xMax] && $x1 > [$pin_box xMin] && $y0 < [$pin_box yMax] && $y1 > [$pin_box yMin]}]
  if {$on_pin && $layers eq "Metal1"} continue

  # Keep only the cut of the term's via on the borrowed pin, as fixed metal of the term
  if {$on_pin && "Via1" in [split $layers +]} {
    set via [$tech findVia [lindex $shape 5]]
    set bounds [$via getBBox]
    set dx [expr {$x0 - [$bounds xMin]}]
    set dy [expr {$y0 - [$bounds yMin]}]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "Via1"} continue
      odb::dbSBox_create $landing $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
    }
    continue
  }
  foreach layer [split $layers +] {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
}
note "ID read term held as [llength $obstructions] obstructions while the tap is routed"

set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  dict set held [$net getName] $net
}

# Free the released nets whose wires cover a pin of a changed net
# Such a wire shuts the pin in once it is fixed metal. A freed net is routed again, so only nets
# whose wires lie within the plan's layers are freed.
set margin [expr {$dbu}]
set windows {}
foreach iterm [lsort -unique $new_pins] {
  set box [$iterm getBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlaps {box window} {
  lassign $window x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set plan_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  lappend plan_layers [$layer getName]
  if {[$layer getName] eq [lindex [split $::env(ECO_ROUTING_LAYERS) -] 1]} break
}
set region [list [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 0 }]] \
  [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 1 }]] \
  [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 2 }]] \
  [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 3 }]]]
set freed {}
dict for {name net} $held {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {![overlaps $box $region]} continue
  set near [lmap window $windows { expr {[overlaps $box $window] ? $window : [continue]} }]
  if {$near eq {}} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set covers 0
  while {!$covers && [$shapes next $shape]} {
    foreach window $near {
      if {[overlaps $shape $window]} { set covers 1 }
    }
  }
  if {!$covers} continue
  set layers [wire_layers $net]
  if {[lmap layer $layers { expr {$layer in $plan_layers ? [continue] : $layer} }] ne {}} {
    note "net $name covers a changed pin but has wire on $layers, so it stays held"
    continue
  }
  lappend freed $name
}
foreach name $freed {
  dict unset held $name
  touch [$block findNet $name]
  dict set before $name [wire_layers [$block findNet $name]]
}
note "freed [llength $freed] released nets beside changed pins: $freed"

dict for {name net} $held {
  $net setSpecial
}
note "held [dict size $held] released nets"
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
dict for {name net} $held {
  $net clearSpecial
}

# Join the tap to the ID read term, on its released wire
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
odb::dbSWire_destroy $landing
$kept_wire attach $id_term
odb::dbNet_destroy $shadow
if {[$tap getWire] eq "NULL"} { error "eco: the tap to the ID read term has no wire" }
[$id_term getWire] append [$tap getWire]
odb::dbWire_destroy [$tap getWire]
foreach iterm [$tap getITerms] {
  with_touch [list [$iterm getInst]] {
    $iterm disconnect
    $iterm connect $id_term
  }
}
odb::dbNet_destroy $tap
dict unset touched eco_id_term_tap
touch $id_term
touch $id_term
foreach name [dict keys $touched] {
  set after [wire_shapes [$block findNet $name]]
  set outside [lmap shape $after { expr {[outside_plan $shape] ? $shape : [continue]} }]
  set released [expr {[dict exists $released_outside $name] ? [dict get $released_outside $name] : {}}]
  set removed [lmap shape $released { expr {$shape in $outside ? [continue] : $shape} }]
  set added [lmap shape $outside { expr {$shape in $released ? [continue] : $shape} }]
  if {$removed ne {} || $added ne {}} {
    error "eco: net $name changed [llength $removed] released and [llength $added] new shapes outside the plan's layers: [lrange [concat $removed $added] 0 3]"
  }
  if {$released ne {}} { note "net $name keeps its [llength $released] released shapes outside the plan's layers" }
}

# Layers of the new wires
set wire_total 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  incr wire_total $length
  note "net $name: routed on [expr {$layers eq {} ? {no layer} : [join $layers { }]}], [um $length] um"
}
note "nets rerouted: [dict size $touched], wire [um $wire_total] um"

# Checks on the whole layout
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt

# Database and the plan's record
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set record [open $::env(REPORTS_DIR)/eco_spares.txt w]
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $record "$name [master $inst] [um $x] [um $y]"
}
close $record
set record [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set kind [expr {[dict exists $lost $name] ? "lost_pin" : "gained_pin"}]
  if {[string match eco_* $name]} { set kind "added" }
  if {$name in $freed} { set kind "freed" }
  puts $record "$name $kind"
}
close $record
set record [open $::env(REPORTS_DIR)/eco_plan.txt w]
foreach line $plan_lines {
  puts $record $line
}
close $record
puts "eco: done"
