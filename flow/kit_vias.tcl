# Cut resistances of the technology LEF

# Give the cut layers their resistance from the technology LEF
# The platform's setRC.tcl sets Via1 to TopVia2 to a tenth of the LEF's values, and the database
# keeps them, so the repair's extraction would see vias ten times too good. Sign-off extracts with
# the LEF's values.
set file [open $::env(TECH_LEF)]
set layer_name ""
set cut 0
set found 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} continue
    puts [format "vias: %s from %.3f to %.3f ohm" $layer_name [$layer getResistance] $ohms]
    $layer setResistance $ohms
    incr found
  }
}
close $file
if {$found < 7} { error "vias: only $found cut layers with a resistance in $::env(TECH_LEF)" }
