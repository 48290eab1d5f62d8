# Probe of tie cells shared among neighbouring SRAM pins (runs/runs.rst, "K0 to K14")
# On the globally placed database (STAGE_DB, STAGE_SDC), the tied SRAM inputs of one SRAM and one
# tie cell are taken in their order along the pin edge, and up to TIE_GROUP of them within
# TIE_SPAN um of the first share its tie cell. repair_design then runs as the resize step runs it,
# and the tie cells are counted before, after sharing and after the repair.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
set K $::env(TIE_GROUP)
set D $::env(TIE_SPAN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc ties {} {
  set n 0
  foreach i [[ord::get_db_block] getInsts] { if {[string match sg13g2_tie* [[$i getMaster] getName]]} { incr n } }
  return $n
}
puts "tie probe: ties before [ties]"
set groups {}
foreach tie [$block getInsts] {
  set master [[$tie getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set output ""
  foreach it [$tie getITerms] { if {[$it isOutputSignal]} { set output $it } }
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach it [$net getITerms] { if {![$it isOutputSignal]} { lappend loads $it } }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  set box [$load getBBox]
  dict lappend groups "[[$load getInst] getName] $master" [list [expr {[$box xMin] + [$box yMin]}] $tie $load]
}
set removed 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  set i 0
  while {$i < [llength $members]} {
    set first [lindex $members $i]
    set chunk [list $first]
    set j [expr {$i + 1}]
    while {$j < [llength $members] && [llength $chunk] < $K && [lindex $members $j 0] - [lindex $first 0] <= $D * $unit} {
      lappend chunk [lindex $members $j]; incr j
    }
    set shared [[lindex $chunk 0 2] getNet]
    foreach member [lrange $chunk 1 end] {
      lassign $member position tie load
      set old [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      incr removed
    }
    set i $j
  }
}
puts "tie probe: shared: removed $removed, ties [ties]"
estimate_parasitics -placement
repair_design
puts "tie probe: after repair_design: ties [ties]"
