# Lane regions for global placement

source $::env(PROJECT_ROOT)/flow/regions.tcl

if {$::env(PLACE_REGIONS) eq "none"} return
set unit [[ord::get_db_block] getDbUnitsPerMicron]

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
