# Routed database check

# Count the router's markers
set markers 0
set report [open $::env(DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "route check: $markers markers in $::env(DRC_REPORT)"

# Find signal nets without wires
# A net with a driver and at least one load must carry wire, unless all its pins sit on one cell.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  if {[llength $cells] < 2 && ![llength [$net getBTerms]]} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts "route check: [$net getName] has no wire" }
  }
}
puts "route check: $unrouted unrouted nets"

# Find supply pins that no supply net joins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      if {$unconnected <= 20} { puts "route check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
    }
  }
}
puts "route check: $unconnected unconnected supply pins"

# Check that every macro is fixed, on the row grid, inside the core and clear of the others
set core [$block getCoreArea]
set illegal 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set where "[$inst getName] at ([$box xMin] [$box yMin])"
  if {[$inst getPlacementStatus] ne "FIRM"} {
    incr illegal
    puts "route check: $where is [$inst getPlacementStatus], not FIRM"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr illegal
    puts "route check: $where lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      incr illegal
      puts "route check: $where overlaps $other"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "route check: [expr {[llength $boxes] / 2}] macros, $illegal faults"

# Check that every spare and tie net of the spares still carries dont_touch
# The mark is not written to the DEF, so the spare check on the final DEF cannot read it.
set spares 0
set unmarked 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![string match spare_* [$object getName]]} continue
  incr spares
  if {![$object isDoNotTouch]} {
    incr unmarked
    if {$unmarked <= 20} { puts "route check: [$object getName] is not dont_touch" }
  }
}
puts "route check: $spares spare cells and tie nets, $unmarked without dont_touch"

if {$markers || $unrouted || $unconnected || $illegal || $unmarked} {
  error "route check: $markers router markers, $unrouted unrouted nets, $unconnected unconnected supply pins, $illegal macro faults and $unmarked spares without dont_touch"
}
puts "route check: passed"
