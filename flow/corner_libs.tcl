# Liberty of one corner: cells, pads, SRAMs and the dose monitor
proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set monitor_dir [file normalize [file join [file dirname [info script]] .. rtl views dose_monitor]]
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set pads [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $platform/lib/sg13g2_io_$pads.lib
  foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
                 RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_dir/${macro}_$srams.lib
  }
  read_liberty $monitor_dir/dose_monitor_[dict get {slow slow typ typ fast fast} $corner].lib
}
