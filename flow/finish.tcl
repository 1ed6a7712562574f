source flow/settings.tcl
source flow/common.tcl

set input $build_dir/7_6_eco.odb
if {[info exists ::env(ROUTE_ODB)]} {
  set input $::env(ROUTE_ODB)
}
set name 8_pamir
if {[info exists ::env(FINISH_NAME)]} {
  set name $::env(FINISH_NAME)
}
read_db $input
set block [ord::get_db_block]

# REV tie partners
# Legalization after placement can move a kept REV tie and the tie of the
# other value beside it apart. A partner more than 8 um from its kept tie is
# put back in the nearest free sites beside it, with every other cell held.
# The partner drives no net, so no wire changes.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc apart {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}
set partners {}
for {set bit 0} {$bit < 16} {incr bit} {
  set kept [$block findInst "u_core\\/u_spi_regs\\/u_rev_$bit\\/tie.u_cell"]
  set partner [$block findInst rev_spare_$bit]
  if {$kept eq "NULL" || $partner eq "NULL"} {
    error "finish: REV bit $bit has no kept tie or no partner"
  }
  if {[apart $kept $partner] > 8.0} {
    lappend partners [list $bit $kept $partner]
  }
}
if {$partners ne {}} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach entry $partners {
    lassign $entry bit kept partner
    $partner setPlacementStatus PLACED
    $partner setLocation {*}[$kept getLocation]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement
  foreach entry $partners {
    lassign $entry bit kept partner
    set distance [apart $kept $partner]
    puts "finish: REV bit $bit partner [$partner getName] now [format %.2f $distance] um from its kept tie"
    if {$distance > 8.0} {
      error "finish: REV bit $bit partner is still [format %.2f $distance] um away"
    }
  }
}
write_db $build_dir/$name.odb
set def $build_dir/$name.def
write_def $def

# technology for the stream
# The .lyt names its LEFs relative to the DEF folder, so it is written into
# the build folder next to the DEF. From anywhere else the vias drop out with
# only a warning.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach sram [list $bank_master $table_master $return_master] {
  lappend lefs $sram_dir/lef/$sram.lef
  lappend layouts $sram_dir/gds/$sram.gds
}
set tech $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt \
  --output $tech \
  --lef-files {*}$lefs \
  --reference-dir $build_dir \
  --map-files $platform_dir/sg13g2.map >@ stdout 2>@ stderr

# seal ring
# The ring spans the whole die. The pad ring stands far enough inside the
# die edge to leave it room.
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $::env(KLAYOUT_PATH)/tech/scripts
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set seal $build_dir/${name}_sealring.gds
exec timeout 600 klayout -n sg13g2 -zz -r $kit_scripts/sealring.py \
  -rd width=$die_width -rd height=$die_height -rd output=$seal >@ stdout 2>@ stderr

# stream without fill
# The SRAM bit-cell kit cells are empty in the SRAM layouts by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set unfilled $build_dir/${name}_unfilled.gds
exec timeout 1800 klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$def \
  -rd in_files=[join $layouts " "] \
  -rd seal_file=$seal \
  -rd out_file=$unfilled \
  -rd tech_file=$tech \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# fill
# scripts/fill.py places the Activ, GatPoly and metal fill in place of the
# kit's filler.py, whose Activ fill alone runs for most of an hour here.
exec timeout 1200 klayout -b -r scripts/fill.py \
  -rd input=$unfilled -rd output=$build_dir/${name}_filling.gds -rd threads=4 >@ stdout 2>@ stderr
file rename -force $build_dir/${name}_filling.gds $build_dir/$name.gds
