source flow/settings.tcl
source flow/common.tcl

# Repair on the routed database, one mode and corner a session, on the
# parasitics that sign-off uses: the slow corner with maximum RC for setup,
# slew and capacitance, and each corner and mode for hold. New and resized
# cells are legalized beside their nets and only the nets that changed are
# routed again.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set repairs $::env(ECO_REPAIR)

read_libraries $corner
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
set_dont_use [get_lib_cells */sg13g2_IOPad*]
source $platform_dir/setRC.tcl

# Parasitics come from a session of their own (flow/sta.tcl), because
# extraction drops the router's patches from the database it reads.
read_spef $build_dir/${input}_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells, places and sizes, and the pins of every net, before the repair
remove_fillers
proc footprint {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# repairs
# The margins keep sign-off's figures clear of run-to-run noise: setup of at
# least 0.05 ns at slow with maximum RC, and hold of at least 0.02 ns over
# the hold uncertainty at every corner.
if {"design" in $repairs} {
  repair_design -slew_margin 10 -cap_margin 10

  # leftover slew and capacitance
  # repair_design can leave a weak driver whose extracted wire holds its
  # slew or load just over the limit (a sg13g2_a221oi_1 on a 310 um net read
  # 2.53 ns against 2.51 ns at slow, a sg13g2_inv_1 on 900 um read 345 fF
  # against 300 fF), and the cell may have no stronger size. Such a net gets
  # a sg13g2_buf_4 beside its driver, which then takes every load. A pad's
  # board-side pin (pad) faces the board and is judged against its tables, so
  # it stays; a pad's core-side output (p2c) is repaired like any other
  # driver, since repair_design leaves nets that a pad drives.
  with_output_to_variable slew_report {report_check_types -max_slew -max_capacitance -violators}
  set slew_nets {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    if {[string match u_pad_*/pad $pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    set net_name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getNonDefaultRule] ne "NULL"} {
      puts "slew net $net_name carries the clock routing rule, left"
      continue
    }
    if {$net_name ni $slew_nets} {
      lappend slew_nets $net_name
    }
  }
  set slew_buffers 0
  foreach net_name $slew_nets {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "slew net $net_name has no single driver, left"
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    incr slew_buffers
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts "slew net $net_name: eco_slew_$slew_buffers beside [get_full_name $driver]"
  }
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 0.08 -repair_tns 100
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin 0.05
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells that were placed stay locked while new and resized cells are
# legalized, so that no routed neighbour moves or flips.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or that reach a new, resized or moved cell, lose
# their wires. Buffer removal and pin swaps change a net without changing
# its cells.
set changed 0
set moved_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  incr changed
  dict set moved_cells $name 1
}
set removed 0
dict for {name footprint} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set reroute [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  set wire [$net getWire]
  if {$reroute && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco $output: $changed cells new or changed, $removed removed, $touched nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# A pass that changed nothing keeps its routes. Antennas are repaired in
# the last pass only, because each round routes the whole die again and
# later passes reroute the same nets.
set antenna_rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
set routed 0
if {$changed > 0 || $removed > 0 || $touched > 0} {
  detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1
  set routed 1
}
set rounds 0
while {$rounds < $antenna_rounds && [check_antennas] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1
  set routed 1
  incr rounds
}
set antenna_nets [check_antennas]
set markers 0
if {$routed} {
  set report [open $build_dir/${output}_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "eco $output: $markers DRC markers, $antenna_nets antenna nets after $rounds antenna rounds"
save_stage $output

if {$markers > 0 || ($antenna_rounds > 0 && $antenna_nets > 0)} {
  error "eco $output left $markers DRC markers and $antenna_nets antenna nets"
}
