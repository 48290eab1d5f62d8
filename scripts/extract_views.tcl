# Parasitics of the hand-off views

# Read the routed layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(STAGE_DEF)

# Keep the technology LEF's cut resistances
# The platform's setRC.tcl sets Via1 to TopVia2 to a tenth of the LEF's values, so this session
# does not source it, as sign-off does not.
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  set ohms [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$ohms <= 0} { error "extract: $layer has no resistance in the technology LEF" }
  puts "extract: $layer $ohms ohm"
}

# Extract with the kit's nominal rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
