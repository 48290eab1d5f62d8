# Paths through the ECO at one corner

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source $::env(PROJECT_ROOT)/scripts/corner_views.tcl
read_corner_views $platform $corner "eco paths"
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
if {![file readable $::env(SPEF)]} { error "eco paths: no parasitics of the $corner corner" }
read_spef $::env(SPEF)

# Worst setup and hold into each register that the ECO changes
# The same report on release 2.1's database gives the released paths to these registers.
set ends [list irq_status_q\\\[5\\\] u_r_data.g_gate\\\[1\\\].bits_q\\\[0\\\]]
foreach end $ends {
  set flop [get_cells -quiet "u_regs.$end\$_DFF_PP0_"]
  if {[llength $flop] != 1} { error "eco paths: no register u_regs.$end" }
  set pin [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  foreach side {max min} {
    set path [find_timing_paths -to $pin -path_delay $side]
    if {![llength $path]} { error "eco paths: no $side path to u_regs.$end" }
    set start [get_full_name [get_property $path startpoint]]
    puts [format "eco paths: %s %s %s slack %.3f ns, arrival %.3f ns, from %s" $corner $side [string map {\\ ""} $end] \
      [get_property $path slack] [get_property $path arrival] $start]
  }
}

# Worst setup and hold through each new net
foreach net [get_nets -quiet eco_*] {
  foreach side {max min} {
    set path [find_timing_paths -through $net -path_delay $side]
    if {![llength $path]} { error "eco paths: no $side path through [get_full_name $net]" }
    puts [format "eco paths: %s %s %s slack %.3f ns, to %s" $corner $side [get_full_name $net] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
puts "eco paths: done"
