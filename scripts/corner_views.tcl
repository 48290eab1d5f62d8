# Liberty views of one corner

# Read the cells' and the SRAMs' Liberty of CORNER, failing on a corner or a file that is missing
proc read_corner_views {platform corner who} {
  set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  if {![dict exists $views $corner]} { error "$who: no corner '$corner', only [dict keys $views]" }
  lassign [dict get $views $corner] cells srams
  set libraries [list $platform/lib/$cells.lib]
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $platform/lib/${sram}_$srams.lib
  }
  foreach library $libraries {
    if {![file readable $library]} { error "$who: cannot read $library for the $corner corner" }
    read_liberty $library
  }
}
