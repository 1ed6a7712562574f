source flow/settings.tcl
source flow/common.tcl

set input $build_dir/6_3_cts_shift.odb
if {[info exists ::env(CTS_ODB)]} {
  set input $::env(CTS_ODB)
}

read_libraries slow
read_db $input
set ::clock_tree_built 1
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells */sg13g2_IOPad*]

# antenna diodes at the SRAMs
# The SRAM abstracts carry no antenna values, so a long net into a macro
# input, or from a macro output into a gate, passes check_antennas and fails
# in the layout. Each such pin gets its own diode before routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo_pin + 4.0}]]}]
  } else {
    set y [expr {[$box yMax] + [ord::microns_to_dbu $halo_pin]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x pin_y
      add_diode $net $x $y
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getIoType] eq "INPUT" && ![[[$sink getInst] getMaster] isBlock]} {
        lassign [[$sink getInst] getLocation] x sink_y
        add_diode $net $x $sink_y
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement

# global route
# Metal1 is left mostly to pin access, and Metal2 and Metal3 are derated
# most because the detailed router spends its time there.
set_routing_layers -signal [join $signal_layers -] -clock Metal3-[lindex $signal_layers end]
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15
if {![info exists ::env(CLOCK_NDR)] || $::env(CLOCK_NDR)} {
  source flow/clock_ndr.tcl
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/7_1_congestion.rpt -verbose

# repair on global-route parasitics
# Slew and capacitance are repaired on the routed lengths, then setup, then
# hold at this corner, which the setup repair and the routed clock wires
# can push below zero (-0.10 ns into a synchronizer on the first run). Only
# the nets that the repairs touch are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_1_congestion_repair.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 7_1_groute

# Detailed routing starts only from a clean global route. Overflow stops
# global_route itself. The setup floor allows for the 0.4 to 0.6 ns that
# global-route estimates read worse than extracted wires.
set setup_floor -0.5
if {[info exists ::env(SETUP_FLOOR)]} {
  set setup_floor $::env(SETUP_FLOOR)
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "global route: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
if {$setup_slack < $setup_floor || $hold_slack < -0.05} {
  error "timing at global route too far from closure for detailed routing"
}

# antennas
# Each round reruns the antenna check on every net, about ten minutes here,
# so the rounds are capped at three, which left a few tens of nets on the
# first routes, and the result is saved before detailed routing.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_placement

# filler cells
# Fill goes in before detailed routing. Decap cells are left out, because
# they break the Metal1 spacing rule in this kit.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
save_stage 7_2_antennas

# detailed route
# The layers come from set_routing_layers above.
set_thread_count 8
detailed_route \
  -output_drc $build_dir/7_3_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# antennas after routing
# Wires that the detailed router moved can break the rule again. Fillers are
# taken out so that the diodes find room, and each repair is routed again.
set rounds 0
while {[check_antennas -report_file $build_dir/7_3_antenna.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement
  detailed_route \
    -output_drc $build_dir/7_3_route_drc.rpt \
    -save_guide_updates \
    -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $build_dir/7_3_antenna.rpt]
puts "antenna repair after routing: $rounds rounds, $antenna_nets nets left"
save_stage 7_3_route
set markers 0
if {[file exists $build_dir/7_3_route_drc.rpt]} {
  set report [open $build_dir/7_3_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "detailed route: $markers DRC markers"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
if {$markers > 0} {
  error "$markers DRC markers after detailed routing"
}
