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
