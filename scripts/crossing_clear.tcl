# Late clears of the crossing registers
#
# cross_rst_n clears the crossing registers of the register file through their clear pins, right
# after a watch (clk_down or axi_down) rises (specification, Register file and snapshot, Resets,
# rule 3). Static timing does not follow a clear pin to the register's output, so the cleared values
# reach their readers on paths that no other check times. This check times those paths with clear
# arcs, from each watch through cross_rst_n, in the scenario in which that watch rises alone:
#
#   clk_down  rst_n falls alone. The clk domain is in reset and s_axi_aclk runs on.
#   axi_down  s_axi_aresetn falls alone. The s_axi_aclk domain is in reset and clk runs on.
#
# A watch stays high through the whole scenario, so the check holds it at its high value at every
# reader but the gates that make cross_rst_n. A reader that the watch masks then drops out, as
# rule 3 has it. Each end that remains is judged by its register's clear:
#
#   held   its clear pin is low all through the scenario: cross_rst_n for the crossing registers,
#          and the reset port of the domain in reset, through its synchronizers and buffers. The
#          cleared value must settle within HELD_WINDOW of the watch's edge.
#   alive  any other end, in a domain that runs on. It must meet setup and hold at its own clock.
#
# HELD_WINDOW is the shortest time for which a held end stays cleared after the watch rises
# (specification, Register file and snapshot, Minimum reset lengths). In the clk_down scenario the
# watch rises at most 37.5 ns after rst_n falls, since the first stage can miss the first edge, and
# the clk domain leaves reset at least 62.5 ns after the fall: 50 ns of rst_n's minimum length and
# the third clk edge after its rise. In the axi_down scenario the watch rises at most 18.75 ns after
# s_axi_aresetn falls, and rst_axi_n releases at least 62.5 ns after the fall. cross_rst_n is
# released two clk edges after both watches have fallen, later than either domain. The window is
# therefore 62.5 - 37.5 = 25 ns. A held register takes its input first at the edge after its
# release, which leaves its setup time to spare.

set held_window 25.0

# Read the views of the corner and the design
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source $::env(PROJECT_ROOT)/scripts/corner_views.tcl
read_corner_views $platform $corner "crossing clear"
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the kit's parasitics of the corner
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
  error "crossing clear: no parasitics of the $corner corner (SPEF)"
}
read_spef $::env(SPEF)

# Follow clear pins to the registers' outputs
set sta_preset_clear_arcs_enabled 1

# The reset registers of the crossing
set prefix u_regs.u_reset
proc stage_register {name} {
  set insts [get_cells -quiet "${name}\$*"]
  if {[llength $insts] != 1} {
    error "crossing clear: [llength $insts] registers named $name, not 1"
  }
  return [get_full_name [lindex $insts 0]]
}
set cross_stages [list [stage_register $prefix.u_cross_reset.stage1_q] \
  [stage_register $prefix.u_cross_reset.stage2_q]]
# Each watch with the reset port that holds its domain in its scenario
set watches [dict create \
  clk_down [list [stage_register $prefix.u_clk_view.stage2_q] rst_n] \
  axi_down [list [stage_register $prefix.u_axi_view.stage2_q] s_axi_aresetn]]

# Cells that pass one input on: buffers, delay cells, inverters, and gates whose other inputs are
# constant in the functional mode (test_mode and scan_en are held low by the constraints)
proc logic_value {pin} {
  return [sta::pin_sim_logic_value [get_pins $pin]]
}

# Whether a cell is a buffer or a delay cell, which passes its input A on unchanged
proc buffer_cell {ref} {
  return [regexp {^sg13g2_(buf|dlygate\w*|dlyhold\w*)_\d+$} $ref]
}

# The input that a cell passes on, and whether it inverts, or {} where it passes none alone
proc passed_input {inst} {
  set cell [get_property [get_cells $inst] ref_name]
  set name [get_full_name [get_cells $inst]]
  if {[buffer_cell $cell]} { return [list $name/A 0] }
  if {[regexp {^sg13g2_inv_\d+$} $cell]} { return [list $name/A 1] }
  if {[regexp {^sg13g2_mux2_\d+$} $cell]} {
    switch [logic_value $name/S] {
      0 { return [list $name/A0 0] }
      1 { return [list $name/A1 0] }
      default { return {} }
    }
  }
  # A simple gate with one input that is not constant
  if {[regexp {^sg13g2_(and|or|nand|nor|xor|xnor)\d_\d+$} $cell -> kind]} {
    set free {}
    set ones 0
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
      switch [logic_value [get_full_name $pin]] {
        0 {}
        1 { incr ones }
        default { lappend free [get_full_name $pin] }
      }
    }
    if {[llength $free] != 1} { return {} }
    switch $kind {
      and - or { return [list [lindex $free 0] 0] }
      nand - nor { return [list [lindex $free 0] 1] }
      xor { return [list [lindex $free 0] [expr {$ones % 2}]] }
      xnor { return [list [lindex $free 0] [expr {1 - $ones % 2}]] }
    }
  }
  return {}
}

# What holds a register's clear pin low: "cross" for cross_rst_n, a reset port that holds it while
# low, or "" where neither does
# The walk goes back from the clear pin through cells that pass one input on, and through reset
# registers, which are cleared while their own clear pin is low, to a port or a reset register of
# the crossing.
proc clear_source {inst} {
  global cross_stages
  set pin [get_pins -quiet [get_full_name [get_cells $inst]]/RESET_B]
  if {![llength $pin]} { return "" }
  set inverted 0
  for {set step 0} {$step < 200} {incr step} {
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      set port [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]
      return [expr {$inverted ? "" : $port}]
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[llength [get_pins -quiet $name/CLK]]} {
      # A register: cleared, its output is low and so is the clear pin, if not inverted on the way
      if {$inverted || [get_full_name $driver] ne "$name/Q"} { return "" }
      if {$name in $cross_stages} { return cross }
      set pin [get_pins -quiet $name/RESET_B]
      if {![llength $pin]} { return "" }
      continue
    }
    set passed [passed_input $name]
    if {![llength $passed]} { return "" }
    set pin [get_pins [lindex $passed 0]]
    set inverted [expr {$inverted ^ [lindex $passed 1]}]
  }
  error "crossing clear: the clear of $inst is over 200 cells deep"
}

# The logic inputs that a watch reaches through cells that pass it on, with the value that they take
# when the watch is high
proc watch_readers {register} {
  set readers {}
  set queue [list [list [get_full_name [get_pins $register/Q]] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] pin inverted
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $load]]
      set passed [passed_input $cell]
      if {[llength $passed] && [lindex $passed 0] eq [get_full_name $load]} {
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        lappend queue [list [get_full_name $output] [expr {$inverted ^ [lindex $passed 1]}]]
      } else {
        lappend readers [list [get_full_name $load] [expr {1 - $inverted}]]
      }
    }
  }
  return $readers
}

# Whether an end is read only by scan shift: a register's scan input, or a lockup latch whose output
# goes only to scan inputs. The functional mode holds scan_en low, so no register takes them.
proc scan_only {pin} {
  set name [get_property [get_pins $pin] lib_pin_name]
  if {$name eq "SCD"} { return 1 }
  set cell [get_cells -of_objects [get_pins $pin]]
  if {$name ne "D" || ![string match sg13g2_dl* [get_property $cell ref_name]]} { return 0 }
  # Its output, through buffers, may reach scan inputs alone
  set queue [list [get_pins -of_objects $cell -filter "direction == output"]]
  set reached 0
  while {[llength $queue]} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set ref [get_property [get_cells -of_objects $load] ref_name]
      if {[buffer_cell $ref]} {
        lappend queue [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } elseif {[get_property $load lib_pin_name] eq "SCD"} {
        set reached 1
      } else {
        return 0
      }
    }
  }
  return $reached
}

# The gates that make cross_rst_n: the fan-in of its registers' clear pins
set cross_gates {}
foreach stage $cross_stages {
  foreach cell [get_fanin -to [get_pins $stage/RESET_B] -flat -only_cells] {
    lappend cross_gates [get_full_name $cell]
  }
}

set failed 0
set total 0
foreach watch [dict keys $watches] {
  lassign [dict get $watches $watch] register reset

  # Hold the watch high at its readers outside cross_rst_n's gates
  set readers [watch_readers $register]
  set held_readers 0
  foreach reader $readers {
    lassign $reader pin value
    if {[get_full_name [get_cells -of_objects [get_pins $pin]]] in $cross_gates} continue
    set_case_analysis $value [get_pins $pin]
    incr held_readers
  }
  if {!$held_readers} { error "crossing clear: $watch reaches no reader outside cross_rst_n" }

  # Every end that the watch reaches through cross_rst_n
  set through [get_pins [lindex $cross_stages 1]/Q]
  set groups [dict create held {} alive {}]
  set scan {}
  foreach side {max min} {
    set ends [find_timing_paths -from [get_pins $register/CLK] -through $through -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set point [get_property $end endpoint]
      set pin [get_full_name $point]
      if {[get_property $point direction] ne "input" && [llength [get_ports -quiet $pin]]} {
        dict lappend groups alive [list $side $end $pin]
        continue
      }
      set inst [get_full_name [get_cells -of_objects $point]]
      if {[scan_only $pin]} { dict set scan $pin 1; continue }
      # The clear and release of cross_rst_n's own registers and of the crossing registers are
      # timed by sign-off as recovery and removal
      if {[get_property [get_pins $pin] lib_pin_name] in {RESET_B SET_B}} continue
      set source [clear_source $inst]
      if {$source eq "cross" || $source eq $reset} {
        dict lappend groups held [list $side $end $pin]
      } else {
        dict lappend groups alive [list $side $end $pin]
      }
    }
  }

  puts [format "crossing clear: %s reaches %d scan inputs at %s, which the functional mode does not read" \
    $watch [dict size $scan] $corner]

  # Held ends settle within the window, alive ends meet their checks
  foreach group {held alive} {
    foreach side {max min} {
      if {$group eq "held" && $side eq "min"} continue
      set figures {}
      foreach item [dict get $groups $group] {
        lassign $item item_side end pin
        if {$item_side ne $side} continue
        if {$group eq "held"} {
          lappend figures [list [expr {$held_window - [get_property $end arrival]}] $pin]
        } else {
          lappend figures [list [get_property $end slack] $pin]
        }
      }
      set what [expr {$group eq "held" ? "settle within $held_window ns" : ($side eq "max" ? "setup" : "hold")}]
      if {![llength $figures]} {
        puts [format "crossing clear: %s %s ends %s at %s: none" $watch $group $what $corner]
        continue
      }
      incr total [llength $figures]
      set figures [lsort -real -index 0 $figures]
      lassign [lindex $figures 0] figure pin
      puts [format "crossing clear: %s %s ends %s at %s, %d ends, worst %+.3f ns at %s" \
        $watch $group $what $corner [llength $figures] $figure $pin]
      foreach item $figures {
        lassign $item figure pin
        if {$figure >= 0} break
        puts [format "crossing clear: %s %s end %s misses by %.3f ns at %s" $watch $group $pin \
          [expr {-$figure}] $corner]
        set failed 1
      }
    }
  }
  foreach reader $readers {
    lassign $reader pin value
    unset_case_analysis [get_pins $pin]
  }
}
if {!$total} { error "crossing clear: no end behind cross_rst_n" }
if {$failed} { error "crossing clear: a late clear misses at $corner" }
puts "crossing clear: passed"
