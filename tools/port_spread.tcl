# Port register clock arrivals

# Read both corners and the design
set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_DB)

# Read the committed constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the kit's parasitics of each corner
# These are the parasitics that sign-off times. laypnr's extract_parasitics would take the vias
# of setRC.tcl, at a tenth of the technology LEF's resistance.
foreach corner {slow fast} {
  set variable [string toupper $corner]_SPEF
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "port spread: no parasitics of the $corner corner ($variable)"
  }
  read_spef -corner $corner $::env($variable)
}

# Allowed distance from the mean, the larger of 2 % of the period and 300 ps
set limit [expr {[info exists ::env(PORT_SPREAD_LIMIT)] ? $::env(PORT_SPREAD_LIMIT) : 0.3}]

# Collect the registers that a port reaches or that drive a port
source $::env(PROJECT_ROOT)/scripts/port_registers.tcl
set registers [port_registers bounded]
foreach line [port_register_lines $registers $bounded] { puts "port spread: $line" }

# Compare each with the mean arrival of its clock at each corner
set worst 0.0
set failed 0
set measured 0
set counted {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  dict for {corner pins} [::clock_arrival::sinks $clock_name] {
    set mean [::clock_arrival::mean $pins]
    set spread_low 0.0
    set spread_high 0.0
    set count 0
    dict for {pin time} $pins {
      set cell [get_full_name [$pin instance]]
      if {![dict exists $registers $cell]} continue
      incr count
      dict set counted $cell $clock_name
      set gap [expr {$time - $mean}]
      set spread_low [expr {min($spread_low, $gap)}]
      set spread_high [expr {max($spread_high, $gap)}]
      set worst [expr {max($worst, abs($gap))}]
      if {abs($gap) > $limit} {
        incr failed
        if {$failed <= 40} {
          puts [format "port spread: %s %s at %.3f ns, %+.3f ns from the mean (%s)" $corner $cell $time $gap \
            [lrange [lsort -unique [dict get $registers $cell]] 0 3]]
        }
      }
    }
    incr measured $count
    puts [format "port spread: %s at %s, %d port registers, mean %.3f ns, from %+.3f to %+.3f ns" \
      $clock_name $corner $count $mean $spread_low $spread_high]
  }
}

if {!$measured} { error "port spread: no port register was measured" }

# Write the counted set by name, so that two layouts can be compared
set list_file $::env(REPORTS)/port_registers.txt
set out [open $list_file w]
foreach cell [lsort [dict keys $counted]] {
  puts $out [join [list [dict get $counted $cell] $cell {*}[lsort -unique [dict get $registers $cell]]] \t]
}
close $out
puts "port spread: [dict size $counted] port registers by name in $list_file"

puts [format "port spread: worst %.3f ns against %.3f ns" $worst $limit]
if {$failed} { error "port spread: $failed registers farther than $limit ns from the mean" }
puts "port spread: passed"
