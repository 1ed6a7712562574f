source flow/settings.tcl
source flow/common.tcl
source flow/eco_hold.tcl

set input 10_2_patch
set output 10_2_eco

read_db $build_dir/$input.odb
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# nets at the first route's markers
# A held wire that a new route cannot clear stays as a marker, since the
# router may not move it. Both nets of each marker lose their wires and
# are routed again, with every other wire held. A second detailed route in
# the first session stops with DRT-0053, so this one has a session of its
# own.
set touched [dict create]
foreach name [marker_nets $build_dir/${input}_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  dict set touched $name $net
  puts "eco: [string map {\\ {}} $name] routed again"
}

set report $build_dir/${output}_drc.rpt
if {[dict size $touched] > 0} {
  set_thread_count 6
  set held [hold_wires $touched]
  detailed_route -output_drc $report -verbose 1 -no_pin_access
  release_wires $held
} else {
  close [open $report w]
}

set table [open $build_dir/${input}_changes.txt a]
puts $table ""
puts $table "nets routed again at a marker of the first route: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $table "  [string map {\\ {}} $name]"
}
close $table

# Antennas are repaired with jumpers on the global routes of the patch
# stage; here they are only checked.
set antenna_nets [check_antennas -report_file $build_dir/${output}_antenna.rpt]
set markers [llength [marker_nets $report]]
set cells [llength [$block getInsts]]
puts "eco $output: [dict size $touched] nets routed again, $markers nets at DRC markers, $antenna_nets antenna nets, $cells cells"
save_stage $output
if {$cells != $start_cells} {
  error "eco $output holds $cells cells, the start held $start_cells"
}
if {$markers > 0 || $antenna_nets > 0} {
  error "eco $output left DRC markers on $markers nets and $antenna_nets antenna nets"
}
