# A session with both corners mixes them in the latency of a generated
# clock, so forwarded-clock timing is read with the slow corner alone.
proc read_libraries {{corners {slow fast}}} {
  global platform_dir sram_dir
  set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
  set conditions {slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}}
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $conditions $corner] cells pads memories
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_${corner}_${cells}.lib
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_${corner}_${pads}.lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_${corner}_${memories}.lib
    }
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}
