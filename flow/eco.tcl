source flow/settings.tcl
source flow/common.tcl

# Hold repair on the routed database, one mode and corner a session. The
# clock tree stage repairs hold at the fast corner only, so shift paths that
# cross between domain trees can still miss at the slow corner, and routed
# wires move the rest by a few tens of picoseconds. Parasitics are
# extracted from the routed wires, new buffers are legalized beside their
# nets, and only the nets that changed are routed again.
set pass $::env(ECO_PASS)
switch $pass {
  shift_slow {
    set input $build_dir/7_3_route.odb
    set output 7_5_eco_shift_slow
  }
  func_fast {
    set input $build_dir/7_5_eco_shift_slow.odb
    set output 7_5_eco_func_fast
  }
  shift_fast {
    set input $build_dir/7_5_eco_func_fast.odb
    set output 7_6_eco
  }
  default {
    error "unknown ECO_PASS $pass"
  }
}
lassign [split $pass _] mode corners

read_libraries $corners
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
set_dont_use [get_lib_cells */sg13g2_IOPad*]
# Parasitics come from a session of their own (flow/sta.tcl), because
# extraction drops the router's patches from the database it reads.
read_spef [file rootname $input].spef
report_worst_slack -min

# cells, places and sizes before the repair
proc footprint {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Cells that were placed stay locked while the new buffers are legalized,
# so that no routed neighbour moves or flips.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new and moved cells lose their wires
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1
  incr rounds
}
set antenna_nets [check_antennas]
set markers 0
set report [open $build_dir/${output}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "eco $pass: $markers DRC markers, $antenna_nets antenna nets"
save_stage $output

if {$markers > 0 || $antenna_nets > 0} {
  error "eco $pass left $markers DRC markers and $antenna_nets antenna nets"
}
