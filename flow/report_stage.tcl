# Stage timing at one corner

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(PROJECT_ROOT)/scripts/corner_views.tcl
read_corner_views $platform $corner "stage report"
read_db $::env(STAGE_DB)

# Read the committed constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the routed wires or estimate them
# Routed stages are timed on the kit's extraction of their DEF, scaled to the corner as sign-off
# scales it. The router's own extraction would take the vias of setRC.tcl, a tenth of the LEF's.
set reports $::env(REPORTS)
file mkdir $reports
if {$stage in {route eco}} {
  if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
    error "$stage timing: no parasitics of the $corner corner (SPEF)"
  }
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Worst end of each group, the form the slack check reads
# The timer's warnings land in the redirected report too, so they are moved out of it.
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3 > $reports/${stage}_$corner.rpt
set file [open $reports/${stage}_$corner.rpt]
set lines [split [read $file] "\n"]
close $file
set file [open $reports/${stage}_$corner.rpt w]
foreach line $lines {
  if {[regexp {^\[(WARNING|INFO) } $line]} { puts $line } else { puts $file $line }
}
close $file
puts "$stage timing at the $corner corner, propagated clocks, derates and uncertainty of the SDC"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Worst paths and hold ends
report_checks -path_delay max -group_path_count 20 -format end -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/${stage}_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/${stage}_${corner}_hold.rpt

# Clock skew and insertion delay at the registers
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
set arrivals [::clock_arrival::sinks clk]
dict for {scene pins} $arrivals {
  set times [lsort -real [dict values $pins]]
  puts [format "clk insertion at %s: %d registers, least %.3f, mean %.3f, most %.3f ns" $scene \
    [llength $times] [lindex $times 0] [::clock_arrival::mean $pins] [lindex $times end]]
}

# SRAM clock pins against the register mean
foreach inst [get_cells -hierarchical *u_macro] {
  set pin [get_pins [get_full_name $inst]/A_CLK]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  puts "sram clock: [get_full_name $inst] arrives at $early to $late ns"
}
# Worst path into each stage of the correction pipeline on every lane
set out [open $reports/stages_${stage}_$corner.rpt w]
close $out
for {set lane 0} {$lane < 8 && $corner eq "slow"} {incr lane} {
  foreach register {dist_q psum_q tree_q cor_q} {
    set ends [get_pins -quiet "g_lane?$lane?.u_correct.*${register}*/D"]
    if {![llength $ends]} { error "no registers named $register in lane $lane" }
    report_checks -path_delay max -to $ends -format full -digits 3 >> $reports/stages_${stage}_$corner.rpt
  }
}
puts "wrote $reports/${stage}_$corner.rpt"
