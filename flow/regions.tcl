# Placement regions by unit

set block [ord::get_db_block]
set unit_um [$block getDbUnitsPerMicron]

# Unit of a named register, clock gate or macro
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_stats} $name -> lane]} { return stats$lane }
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
  if {[regexp {^(u_[a-z]+(?:_[a-z]+)?)[.]} $name -> unit]} { return $unit }
  return ""
}

proc is_sequential {master} {
  expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]] \
    || [string match sg13g2_*lgcp* [$master getName]] || [string match sg13g2_dl* [$master getName]]}
}

# Label each gate with the units whose registers its output cone reaches
# The walk goes back from every data and enable input of a register, clock gate or SRAM through
# the gates in front of it, and stops at registers, SRAMs and ports. Clock and reset pins start
# no walk, since their trees are built later.
proc label_cones {} {
  global labels
  set block [ord::get_db_block]
  array unset labels
  set starts 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} continue
    incr starts
    set queue {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B A_CLK}} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend queue $net }
    }
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[is_sequential [$gate getMaster]]} continue
        set key [$gate getName]
        if {[info exists labels($key)] && $unit in $labels($key)} continue
        lappend labels($key) $unit
        foreach input [$gate getITerms] {
          if {![$input isInputSignal]} continue
          set next [$input getNet]
          if {$next ne "NULL"} { lappend queue $next }
        }
      }
    }
  }
  puts "regions: walked the input cones of $starts registers, clock gates and SRAMs"
}

# Choose one unit for each cell
# A gate that feeds one lane belongs to it, also where the register file reads that lane. A
# gate shared by several lanes, or by several units outside the lanes, is left free.
proc cell_units {} {
  global labels
  set block [ord::get_db_block]
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set name [$inst getName]
    if {[is_sequential $master]} {
      set unit [unit_of $name]
    } elseif {[info exists labels($name)]} {
      set found $labels($name)
      set lanes [lsearch -all -inline -glob $found lane*]
      if {[llength $lanes] == 1} {
        set unit [lindex $lanes 0]
      } elseif {[llength $lanes] == 0 && [llength $found] == 1} {
        set unit [lindex $found 0]
      } else {
        set unit ""
      }
    } else {
      set unit ""
    }
    if {$unit ne ""} { dict lappend units $unit $inst }
  }
  return $units
}

# Make a region with its group
proc make_region {name boxes insts type} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  return $region
}

# Box of the lanes between the snapshot pairs
# The lanes run from the east edge of the lo pair's halo to the west edge of the hi pair's, and
# keep clear of the bands along the north and south edges, where the port buffers stand.
proc lane_span {band} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *snap_ram_b1_lo* $name]} { set west [expr {max($west, [$box xMax])}] }
    if {[string match *snap_ram_b0_hi* $name]} { set east [expr {min($east, [$box xMin])}] }
  }
  set margin [expr {round($band * $unit)}]
  list $west [expr {[$core yMin] + $margin}] $east [expr {[$core yMax] - $margin}]
}

# Lane boxes of a plan
# columns: one column a lane, in sub-ADC order from west to east.
# fold: lanes 0 to 3 from west to east in the south half, and 7 to 4 from west to east in the
# north half, so that the filter's ring of neighbours wraps at both ends of the block.
proc lane_boxes {plan x0 y0 x1 y1} {
  set boxes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    if {$plan eq "columns"} {
      set width [expr {($x1 - $x0) / 8}]
      lappend boxes [list [expr {$x0 + $lane * $width}] $y0 [expr {$x0 + ($lane + 1) * $width}] $y1]
    } else {
      set width [expr {($x1 - $x0) / 4}]
      set middle [expr {($y0 + $y1) / 2}]
      set slot [expr {$lane < 4 ? $lane : 7 - $lane}]
      set south [expr {$lane < 4}]
      lappend boxes [list [expr {$x0 + $slot * $width}] [expr {$south ? $y0 : $middle}] \
        [expr {$x0 + ($slot + 1) * $width}] [expr {$south ? $middle : $y1}]]
    }
  }
  return $boxes
}

# Take the regions off once the cells are placed
# Buffers that later steps add join no group, and the regions would keep them out.
proc remove_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    incr count
  }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  if {$count} { puts "regions: removed $count groups and their regions" }
}
