# Scan enable tree on the placement

# Take out the tree that global placement built
# Global placement buffers scan_en on the rough places of its early rounds, and the functional
# constraints hold scan_en low, so no later repair sees the slew of its nets. In run F1 one net of
# that tree spanned 2,177 um on an inv_2 and read 2.517 ns at its SCE pins, over the limit of
# 2.507 ns. Every buffer and inverter of the tree goes, each SCE pin joins the port's net again,
# and the repair that follows builds a new tree on the placed cells.
set block [ord::get_db_block]
set root [[$block findBTerm scan_en] getNet]

# Start behind the port's own buffer, which stays
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal] && [regexp {^input\d+$} [[$iterm getInst] getName]]} {
    set root [[[$iterm getInst] findITerm X] getNet]
  }
}
set tree {}
set sinks {}
set queue [list [list $root 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
      lappend tree $inst
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend queue [list $output [expr {$kind eq "inv" ? !$parity : $parity}]]
    } else {
      if {$parity} { error "scan enable: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted" }
      lappend sinks $iterm
    }
  }
}
set nets {}
foreach inst $tree {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $root && $net ni $nets} { lappend nets $net }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $tree { odb::dbInst_destroy $inst }
foreach net $nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "scan enable: took out [llength $tree] cells, [llength $sinks] pins on the port's net"

# Let the repair see the tree
# The case is set again after the resize, before timing repair.
unset_case_analysis [get_ports scan_en]
