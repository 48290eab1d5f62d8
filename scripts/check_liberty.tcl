# Flat port timing of the block

# Read one corner and the routed layout
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Read the timing model's constraints without the port budgets and the reset bound
# The model holds no port delay, and it times a reset as a recovery check against its clock
# (latency included) where the constraints bound it by set_max_delay -ignore_clock_latency, so
# the flat session leaves out those commands and turns the recovery checks on.
set file [open $::env(SDC)]
set command ""
set skipped 0
foreach line [split [read $file] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
  if {[regexp {^\s*(set_input_delay|set_output_delay)\s} $command]
      || [regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $command]} {
    incr skipped
  } else {
    eval $command
  }
  set command ""
}
close $file
if {$skipped == 0} { error "liberty check: no port delay or reset bound found in $::env(SDC)" }
set sta_recovery_removal_checks_enabled 1
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Sort the ports
set clocks [lmap clock [all_clocks] { get_name $clock }]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]

# Arc of one path end, in ns from the launching edge
# The launch and capture clocks are the same, so setup and recovery capture one period after the
# launch and hold captures on it. Input arcs take the capture clock's latency and the library's
# check, as the model does, and leave out uncertainty and reconvergence, which the top applies.
proc launch_edge {end clock side} {
  set capture [expr {[$end target_clk_time] * 1e9}]
  if {$side eq "max"} { return [expr {$capture - [get_property $clock period]}] }
  return $capture
}

proc input_arc {end clock side} {
  set data [expr {[$end data_arrival_time] * 1e9 - [launch_edge $end $clock $side]}]
  set latency [expr {[$end target_clk_delay] * 1e9}]
  set margin [expr {[$end margin] * 1e9}]
  if {$side eq "max"} { return [expr {$data - $latency + $margin}] }
  return [expr {$latency + $margin - $data}]
}

proc output_arc {end clock side} {
  expr {[$end data_arrival_time] * 1e9 - [launch_edge $end $clock $side]}
}

# Write the worst arc of each port, transition and clock
# Every port takes a zero delay on one clock at a time, and only ends launched and captured by
# that clock count, since the model relates each arc to one clock pin.
set out [open $::env(OUT) w]
puts $out "# corner\t$::env(CORNER)"
set rows 0
foreach clock_name $clocks {
  set clock [get_clocks $clock_name]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    foreach side {max min} kind {setup hold} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 50] {
          if {[get_name [get_property $end startpoint_clock]] ne $clock_name} continue
          if {[get_name [get_property $end endpoint_clock]] ne $clock_name} continue
          set arc [input_arc $end $clock $side]
          if {$worst eq "" || $arc > $worst} { set worst $arc }
        }
        if {$worst ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.6f" [get_full_name $port] $kind $edge $clock_name $worst]
          incr rows
        }
      }
    }
  }
  foreach port $outputs {
    foreach side {max min} kind {late early} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 50] {
          if {[get_name [get_property $end startpoint_clock]] ne $clock_name} continue
          set arc [output_arc $end $clock $side]
          if {$worst eq "" || ($side eq "max" && $arc > $worst) || ($side eq "min" && $arc < $worst)} {
            set worst $arc
          }
        }
        if {$worst ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.6f" [get_full_name $port] $kind $edge $clock_name $worst]
          incr rows
        }
      }
    }
  }
}

# Write the clock latency at the registers, earliest and latest, from the edge at the port
foreach clock_name $clocks port $clock_ports {
  set waveform [[lindex [get_clocks $clock_name] 0] waveform]
  foreach edge {rise fall} time $waveform {
    set time [expr {$time * 1e9}]
    set early ""
    set late ""
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set low [get_property $pin arrival_min_$edge]
      set high [get_property $pin arrival_max_$edge]
      if {$low eq "" || $high eq ""} continue
      if {$early eq "" || $low < $early} { set early $low }
      if {$late eq "" || $high > $late} { set late $high }
    }
    if {$early eq ""} { error "liberty check: no register clock pin of $clock_name" }
    puts $out [format "%s\tlatency_early\t%s\t%s\t%.6f" $port $edge $port [expr {$early - $time}]]
    puts $out [format "%s\tlatency_late\t%s\t%s\t%.6f" $port $edge $port [expr {$late - $time}]]
    incr rows 2
  }
}
close $out
puts "liberty check: $::env(CORNER) flat timing, $rows arcs in $::env(OUT)"
