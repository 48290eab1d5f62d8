# Registers on the port paths, as sign-off's port check counts them
# Every port but the clocks' sources and the two ports that the functional constraints hold
# constant (scan_en and test_mode) counts, the scan ports among them: the registers that an
# input reaches and those that drive an output. Needs a linked design with its constraints, and
# returns a dict from each register's name to its ports.
proc port_registers {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {scan_en test_mode} || $name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {$cell_name ne ""} { dict lappend registers $cell_name $name }
    }
  }
  return $registers
}
