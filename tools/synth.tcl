# Synthesis of radome_ical

# Arguments: the output folder, then the RTL files
set out [file normalize [lindex $argv 0]]
set sources [lrange $argv 1 end]
set root [file normalize [file dirname [info script]]/..]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out $out/reports
set_thread_count $threads

# Libraries at the slow corner, SRAM views last
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Floorplan of an earlier layout, if given
# With the pins and SRAMs in place the wire estimate sees the long S2 and strobe nets.
if {[info exists ::env(SYNTH_FLOORPLAN)] && $::env(SYNTH_FLOORPLAN) ne ""} {
  read_def $::env(SYNTH_FLOORPLAN)
}

# Sources
read_rtl -top radome_ical -ignore_assertions {*}$sources

# Registers as written
# Registers keep their names and polarity, so the sign-off check of the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Ties and port buffers
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Build
synthesize -effort high -stages $out/stages
report_results
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
write_netlist $out/radome_ical.v
