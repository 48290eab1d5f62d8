# Lane regions for global placement

source $::env(PROJECT_ROOT)/flow/regions.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Keep the port registers of each flat SRAM at its pins
# Placed freely, a quarter of the state SRAM's port registers went to the band on the far side
# of the SRAM, and an address net then ran 1 mm round it, with 0.40 ns of slew at the fast corner
# against the SRAM's limit of 0.38 ns (run F1). Each SRAM whose pins face a logic band gets a
# strip along that edge, outside its halo, that holds its port registers at half density.
foreach sram [$block getInsts] {
  if {!$::env(PLACE_PORT_REGIONS) || ![[$sram getMaster] isBlock]} continue
  set edge [sram_pin_edge $sram]
  if {$edge ni {south north}} continue
  set members [sram_port_registers $sram]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set box [$sram getBBox]
  set depth [expr {max(round(10 * $unit), round($area / 0.5 / [$box dx]))}]
  lassign [sram_port_strip $sram $edge $depth] y0 y1
  set name ports_[lindex [split [string map {\\ {}} [$sram getName]] .] 1]
  make_region $name [list [list [$box xMin] $y0 [$box xMax] $y1]] $members INCLUSIVE
  puts [format "regions: %s, %d registers at the %s pins, y = %.1f to %.1f um" $name [llength $members] \
    $edge [expr {$y0 / double($unit)}] [expr {$y1 / double($unit)}]]
}

if {$::env(PLACE_REGIONS) eq "none"} return

# Group the cells by unit
label_cones
set units [cell_units]
foreach name [lsort [dict keys $units]] {
  puts "regions: $name has [llength [dict get $units $name]] cells"
}

# Fence the filters and the statistics as two blocks
# Every lane's filter reads six of the other seven lanes, so the eight filters form one block at
# the east end, and the statistics, which the link and the register file read, a block west of
# it. Each block's width holds its cells at the placement density.
set plan $::env(PLACE_REGIONS)
if {$plan eq "array"} {
  lassign [lane_span $::env(PLACE_REGION_BAND)] x0 y0 x1 y1
  set east $x1
  foreach {name pattern} {filters lane* statistics stats*} {
    set members {}
    set area 0.0
    foreach key [dict keys $units $pattern] {
      foreach inst [dict get $units $key] {
        lappend members $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
      }
    }
    set width [expr {$area / $::env(PLACE_DENSITY) / ($y1 - $y0)}]
    set west [expr {round($east - $width)}]
    make_region $name [list [list $west $y0 $east $y1]] $members INCLUSIVE
    puts [format "regions: %s from x = %.1f to %.1f um, %d cells" $name [expr {$west / double($unit)}] \
      [expr {$east / double($unit)}] [llength $members]]
    set east $west
  }
  return
}

# Fence each lane
lassign [lane_span $::env(PLACE_REGION_BAND)] x0 y0 x1 y1
set lane 0
foreach box [lane_boxes $plan $x0 $y0 $x1 $y1] {
  set members [dict get $units lane$lane]
  if {$::env(PLACE_REGION_STATS)} { set members [concat $members [dict get $units stats$lane]] }
  make_region lane$lane [list [lmap value $box { expr {round($value)} }]] $members INCLUSIVE
  puts "regions: lane $lane in [format {%.1f %.1f %.1f %.1f} {*}[lmap value $box { expr {$value / double($unit)} }]] um, [llength $members] cells"
  incr lane
}
