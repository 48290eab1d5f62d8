# Scan flop swap

# Swap every flop for its scan twin
# The odb cannot change a master for one with more pins, so each flop is made anew beside
# the old one, takes over its nets and then its name. Scan data loops back from the flop's
# own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $twins $old]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $old]] "${name}__scan"]

  # Move the nets across
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }

  # Tie the scan pins
  [$twin findITerm SCE] connect $scan_en
  set q [$twin findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}__q"]
  }
  [$twin findITerm SCD] connect [$q getNet]

  # Take over the name
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} { error "flop [$inst getName] was not swapped" }
}
puts "scan: swapped $swapped flops for scan flops"
