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
  set name [$master getName]
  expr {[$master isBlock] || [string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name] \
    || ([string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name])}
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

# Registers at the signal pins of an SRAM
# They drive its inputs or load its outputs, directly or through buffers.
proc sram_port_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[is_sequential [$cell getMaster]]} {
          if {![[$cell getMaster] isBlock] && $cell ni $found} { lappend found $cell }
          break
        }
        set input [lindex [lmap pin [$cell getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        if {$input eq "" || [llength [$cell getITerms]] > 4} break
        set net [$input getNet]
      }
    } else {
      set nets [list $net]
      for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {$cell eq $sram} continue
            if {[is_sequential [$cell getMaster]]} {
              if {![[$cell getMaster] isBlock] && $cell ni $found} { lappend found $cell }
            } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName]]} {
              foreach pin [$cell getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return $found
}

# Edge of an SRAM that holds its signal pins
proc sram_pin_edge {sram} {
  set box [$sram getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sums $edge
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0
}

# Placement blockage around an SRAM, the halo
proc sram_halo {sram} {
  set box [$sram getBBox]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set halo [$blockage getBBox]
    if {[$halo xMin] <= [$box xMin] && [$halo xMax] >= [$box xMax] && [$halo yMin] <= [$box yMin] \
      && [$halo yMax] >= [$box yMax]} {
      return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$halo xMax] - [$box xMax]}] [expr {[$halo yMax] - [$box yMax]}]]
    }
  }
  error "regions: no halo around [$sram getName]"
}

# Strip along the pin edge of a flat SRAM, outside its halo, as {y0 y1}
proc sram_port_strip {sram edge depth} {
  set box [$sram getBBox]
  lassign [sram_halo $sram] west south east north
  if {$edge eq "south"} {
    set y1 [expr {[$box yMin] - $south}]
    return [list [expr {$y1 - $depth}] $y1]
  }
  set y0 [expr {[$box yMax] + $north}]
  list $y0 [expr {$y0 + $depth}]
}

# Move the port registers of each flat SRAM to its pins
# A register on the far side of the SRAM, or beyond the strip outside its halo, goes to the
# strip, at its own x within the SRAM's span. Detailed placement then legalizes it.
proc move_sram_port_registers {strip} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set depth [expr {round($strip * $unit)}]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set edge [sram_pin_edge $sram]
    if {$edge ni {south north}} continue
    set box [$sram getBBox]
    lassign [sram_halo $sram] west south east north
    lassign [sram_port_strip $sram $edge $depth] y0 y1
    set moved 0
    set members [sram_port_registers $sram]
    foreach inst $members {
      lassign [$inst getLocation] x y
      if {$y >= $y0 && $y <= $y1 - [[$inst getMaster] getHeight]} continue
      set x [expr {min(max($x, [$box xMin] - $west), [$box xMax] + $east - [[$inst getMaster] getWidth])}]
      $inst setLocation $x [expr {($y0 + $y1) / 2}]
      incr moved
    }
    puts "regions: moved $moved of [llength $members] port registers of [$sram getName] to its $edge pins"
  }
}
