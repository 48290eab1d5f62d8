# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set unit_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $unit_um)}]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# Follow a clock net back to its port
# Clock gates pass their CLK input, buffers and inverters their A input.
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

# Keep a point out of every macro and its halo
# A point inside a macro's box goes to the nearest of the box's four sides, and into the core.
proc spare_clear_of_macros {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(SPARE_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance mx my
      if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
        set x $mx
        set y $my
        break
      }
    }
  }
  list $x $y
}

# Group sites of the uniform base
# The core is cut into equal cells no wider or taller than the pitch, with a group at each centre.
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($width) / $pitch))}]
set rows [expr {int(ceil(double($height) / $pitch))}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
    lappend sites [list [format "base_%d_%02d" $row $column] {*}[spare_clear_of_macros $x $y]]
  }
}

# Group sites of the units
# Each unit's group goes to the mean place of its registers on the named clock, as global placement
# left them.
foreach entry $::env(SPARE_UNITS) {
  lassign [split $entry :] name patterns clock
  set patterns [split $patterns ,]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set plain [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $plain]} { set matched 1 }
    }
    if {!$matched} continue
    if {[spare_clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
    set box [$inst getBBox]
    incr count
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$count} { error "spares: no registers of $patterns on $clock for group $name" }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend sites [list $name {*}[spare_clear_of_macros $x $y]]
  puts [format "spares: group %s at (%.1f, %.1f) um, mean of %d registers" $name \
    [expr {double($x) / $unit_um}] [expr {double($y) / $unit_um}] $count]
}

# Insert each group
# The cells of a group are laid side by side in two rows about its site, and detailed placement
# legalizes them with the rest. Inputs are tied low in sets of at most SPARE_TIE_FANOUT pins, one
# tie cell a set, and a tie-high cell is left open for a fix that needs a 1.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set inserted 0
set ties 0
foreach site $sites {
  lassign $site group x y
  set cells {}
  set index 0
  foreach master_name $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set name "spare_${group}_[string range $master_name 7 end]_$index"
    lappend cells [odb::dbInst_create $block $master $name]
    incr index
  }

  # Tie every input low
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_low "spare_${group}_tielo_$tie_index"]
    set net [odb::dbNet_create $block "spare_${group}_low_$tie_index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
    $net setDoNotTouch 1
    lappend cells $tie
    incr tie_index
    incr ties
  }
  lappend cells [odb::dbInst_create $block $tie_high "spare_${group}_tiehi_0"]
  incr ties

  # Lay the cells about the site
  set total 0
  foreach inst $cells { incr total [[$inst getMaster] getWidth] }
  set left [expr {$x - $total / 4}]
  set offsets [list $left $left]
  set slot 0
  foreach inst $cells {
    set row [expr {$slot % 2}]
    set cx [lindex $offsets $row]
    $inst setLocation $cx [expr {$y + ($row ? 0 : -$row_height)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lset offsets $row [expr {$cx + [[$inst getMaster] getWidth]}]
    incr slot
  }
  incr inserted [llength $cells]
}

# Join the supply pins by the grid's rules
global_connect
puts "spares: [llength $sites] groups, $inserted cells, $ties of them tie cells"
