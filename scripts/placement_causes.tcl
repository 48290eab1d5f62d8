# Cells, nets and pins of one layout stage

set stage_db $::env(STAGE_DB)
set out_dir $::env(OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : [file rootname [file tail $stage_db]]}]
if {![file exists $stage_db]} { error "placement causes: no database $stage_db" }
file mkdir $out_dir

read_db $stage_db
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
puts "placement causes: read $stage_db as $stage"

proc centre {box unit} {
  list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Write the cells with master, centre and area
# Fill and decap cells are left out, since they carry no signal and outnumber the rest.
set out [open $out_dir/${stage}_cells.tsv w]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^sg13g2_(fill|decap)} $master_name]} continue
  lassign [centre [$inst getBBox] $unit] x y
  set area [format %.3f [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]]
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  puts $out [join [list [$inst getName] $master_name $x $y $area $kind [$inst getPlacementStatus]] \t]
  incr cells
}
close $out
puts "placement causes: $cells cells in $out_dir/${stage}_cells.tsv"

# Write the signal and clock nets with routed length and terminals
# A terminal is inst|pin|direction, or PORT|name|direction for a block port; the length is 0
# where the net has no routed wire.
set out [open $out_dir/${stage}_nets.tsv w]
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [format %.3f [expr {[$wire getLength] / double($unit)}]]
    incr routed
  }
  set terms {}
  foreach iterm [$net getITerms] {
    set direction [expr {[$iterm isOutputSignal] ? "o" : ([$iterm isInputSignal] ? "i" : "b")}]
    lappend terms "[[$iterm getInst] getName]|[[$iterm getMTerm] getName]|$direction"
  }
  foreach bterm [$net getBTerms] {
    set direction [string index [string tolower [$bterm getIoType]] 0]
    lappend terms "PORT|[$bterm getName]|$direction"
  }
  puts $out "[$net getName]\t[$net getSigType]\t$length\t[join $terms " "]"
  incr nets
}
close $out
puts "placement causes: $nets nets, $routed with routed wire, in $out_dir/${stage}_nets.tsv"

# Write the ports with their pin centres
set out [open $out_dir/${stage}_ports.tsv w]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { error "placement causes: port [$bterm getName] has no pin" }
  lassign [centre [[lindex $pins 0] getBBox] $unit] x y
  puts $out [join [list [$bterm getName] [string tolower [$bterm getIoType]] $x $y] \t]
  incr ports
}
close $out
puts "placement causes: $ports ports in $out_dir/${stage}_ports.tsv"

if {![info exists ::env(POWER)] || !$::env(POWER)} { exit }

# Power at the slow corner
# Activities are the timer's defaults (0.1 on inputs, the clocks at their periods), so the
# figures rank the clock against the data and the units against each other, nothing more.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file rootname $stage_db].sdc"}]
read_sdc $sdc
if {[llength [get_cells -quiet clkbuf_*]]} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
estimate_parasitics -placement

report_power > $out_dir/${stage}_power.txt
report_power -instances [get_cells *] -format json > $out_dir/${stage}_power.json
puts "placement causes: power by group and by cell in $out_dir/${stage}_power.*"
