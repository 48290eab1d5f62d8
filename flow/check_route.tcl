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

if {$markers || $unrouted} {
  error "route check: $markers router markers and $unrouted unrouted nets"
}
puts "route check: passed"
