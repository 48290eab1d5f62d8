# Registers on the port paths

# Returns a dict from each register's name to its ports, on a linked design with its constraints.
# An input counts only where a path from it is timed against a clock, because only such a path
# takes its budget from the mean clock arrival, and sign-off's port check counts the same set.
# Inputs held constant (scan_en, test_mode) time no path. Registers whose only input paths are
# bounded by set_max_delay (in the functional mode the reset synchronizers behind rst_n and
# s_axi_aresetn) go into the dict named by bounded_name.
proc port_registers {{bounded_name ""}} {
  if {$bounded_name ne ""} { upvar 1 $bounded_name bounded }
  set bounded {}
  set registers {}

  # Collect the registers at the end of input paths
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set cell [get_full_name [[$end pin] instance]]
    set port [get_full_name [get_property $end startpoint]]
    if {[$end is_path_delay]} {
      dict lappend bounded $cell $port
    } elseif {[$end is_check] || [$end is_latch_check]} {
      dict lappend registers $cell $port
    }
  }

  # Collect the registers that drive an output
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      set name [get_full_name $cell]
      if {$name ne ""} { dict lappend registers $name [get_full_name $port] }
    }
  }

  # Keep only the bounded registers that no counted path reaches
  set sequential {}
  foreach cell [all_registers -cells] { dict set sequential [get_full_name $cell] 1 }
  foreach cell [dict keys $bounded] {
    if {[dict exists $registers $cell] || ![dict exists $sequential $cell]} { dict unset bounded $cell }
  }
  return $registers
}

# Lines for the reports on which set is counted and which registers it leaves out
proc port_register_lines {registers bounded} {
  set lines [list "port registers as sign-off's port check counts them, [dict size $registers] cells at the ends of clock-timed input paths or driving an output"]
  if {[dict size $bounded]} {
    set ports [lsort -unique [concat {*}[dict values $bounded]]]
    set names [lrange [lsort [dict keys $bounded]] 0 3]
    set more [expr {[dict size $bounded] - [llength $names]}]
    lappend lines [format "%d registers left out, whose only input paths (from %s) are bounded by set_max_delay and take no budget from the clock: %s%s" \
      [dict size $bounded] [join $ports {, }] [join $names {, }] [expr {$more ? " and $more more" : ""}]]
  }
  return $lines
}
