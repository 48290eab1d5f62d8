# Layout picture

# Read the views and the DEF of one stage
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(STAGE_DEF)

# Draw the whole die, one pixel for about two micrometres
set die [[ord::get_db_block] getDieArea]
set width [expr {int([$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 2.0)}]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width [expr {min($width, 2400)}] $::env(PICTURE)
puts "wrote $::env(PICTURE)"
