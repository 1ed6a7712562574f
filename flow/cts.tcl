source flow/settings.tcl
source flow/common.tcl

# The tree is built in the first pass, at the slow corner in functional
# mode. Later passes repair hold at one corner and mode each, because a
# session with two corners gives the divided clock the slow latency at the
# fast corner too.
set pass tree
if {[info exists ::env(CTS_PASS)]} {
  set pass $::env(CTS_PASS)
}
switch $pass {
  tree {
    set corner slow
    set mode func
    set input $build_dir/5_2_place.odb
    set output 6_1_cts
  }
  fast {
    set corner fast
    set mode func
    set input $build_dir/6_1_cts.odb
    set output 6_2_cts_fast
  }
  shift {
    set corner fast
    set mode shift
    set input $build_dir/6_2_cts_fast.odb
    set output 6_3_cts_shift
  }
  default {
    error "unknown CTS_PASS $pass"
  }
}
if {[info exists ::env(PLACED_ODB)] && $pass eq "tree"} {
  set input $::env(PLACED_ODB)
}

read_libraries $corner
read_db $input
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells */sg13g2_IOPad*]

if {$pass eq "tree"} {
  read_sdc constraints/pamir_$mode.sdc

  # dclk test mux at its pad
  # The placer pulls the mux towards the core_clk tree in the middle of the
  # core. It is moved in front of the dclk pad, so that the DEC capture
  # flops keep their short clock path and the hold margin on the lane.
  set mux [$block findInst {u_core\/u_clock_reset\/u_dec_mux\/u_cell}]
  set pad_pin [[$block findInst u_pad_dclk] findITerm p2c]
  lassign [$pad_pin getAvgXY] found x y
  set core [$block getCoreArea]
  $mux setLocation $x [expr {[$core yMin] + [ord::microns_to_dbu 8.0]}]
  $mux setPlacementStatus PLACED
  detailed_placement

  repair_clock_inverters

  # tx_clk regenerator off the tree
  # The builder takes the regenerator mux for a macro and balances it with a
  # chain of some sixty buffers, and following the mux into the pad cell
  # crashes it. The select is cut while the tree is built and then joined to
  # the leaf net of a TX launch flop.
  set regenerator [$block findInst {u_core\/u_tx_output\/u_tx_clock\/u_cell}]
  set select_pin [$regenerator findITerm S]
  $select_pin disconnect

  # SRAM clock pins off the tree
  # The builder clocks the SRAMs through a tree of their own about 1 ns
  # ahead of the registers. Their clock pins are cut while the tree is built
  # and then joined to the nearest register leaf, so that each bank is
  # clocked with its own registers and hold is met by delay cells instead.
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend sram_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }

  # clock trees
  # Liberty limits every net to a fanout of 8, clock nets too, so the leaf
  # clusters are held to 8 sinks. The clock nets get no non-default rule,
  # because repair_timing after the tree can stop with ODB-0445 on one.
  clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -apply_ndr none \
    -repair_clock_nets

  # The launch leaf with the fewest sinks takes the select, to keep the leaf
  # within the fanout limit.
  set leaf ""
  foreach inst [$block getInsts] {
    if {![string match {u_core\\/u_tx_output\\/launch_*} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$leaf eq "" || [llength [$net getITerms]] < [llength [$leaf getITerms]]} {
      set leaf $net
    }
  }
  $select_pin connect $leaf
  puts "tx_clk regenerator on [$leaf getName], [expr {[llength [$leaf getITerms]] - 1}] sinks"

  # combiner clock gate on the trunk
  # The combiner branch holds 1,501 flops, and its own tree is about 0.4 ns
  # deeper than the canceller's. Its gate is moved up to the trunk buffer
  # after the pad, so that the branch ends with the ungated registers.
  set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set trunk ""
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      set trunk [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$trunk eq ""} {
    error "no buffer after the core_clk pad"
  }
  set gate_pin [[$block findInst {u_core\/u_comb_gate\/u_cell}] findITerm CLK]
  $gate_pin disconnect
  $gate_pin connect $trunk

  # nearest register leaf for each SRAM
  foreach {iterm root} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set leaf ""
    set best 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![string match clknet_* $name] || [string first $root $name] < 0} {
        continue
      }
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      set branch 0
      foreach candidate [$net getITerms] {
        if {[$candidate isInputSignal] && [string match clkbuf_* [[$candidate getInst] getName]]} {
          set branch 1
        }
      }
      if {$branch} {
        continue
      }
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          lassign [[$candidate getInst] getLocation] driver_x driver_y
        }
      }
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$leaf eq "" || $distance < $best} {
        set leaf $net
        set best $distance
      }
    }
    if {$leaf eq ""} {
      error "no leaf of $root with room for [[$iterm getInst] getName]"
    }
    $iterm connect $leaf
    puts "[[$iterm getInst] getName] [[$iterm getMTerm] getName] on [$leaf getName], [ord::dbu_to_microns $best] um"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew
  detailed_placement
}

# constraints with the tree
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
estimate_parasitics -placement

# timing repair
# Setup is repaired only in the slow pass. The hold margin covers the gap
# between placement estimates and extracted wires.
report_worst_slack -max
report_worst_slack -min
if {$pass eq "tree"} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
}
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage $output
