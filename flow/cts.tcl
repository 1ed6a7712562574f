source flow/settings.tcl
source flow/common.tcl

# The tree is built in the first pass, at the slow corner in functional
# mode. Later passes repair hold at one corner and mode each, because a
# session with two corners gives the divided clock the slow latency at the
# fast corner too. The check pass only runs the leaf checks on the tree in
# CTS_ODB.
set pass tree
if {[info exists ::env(CTS_PASS)]} {
  set pass $::env(CTS_PASS)
}
switch $pass {
  tree {
    set corner slow
    set mode func
    set input $build_dir/5_5_chains.odb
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
  check {
    set corner slow
    set input $::env(CTS_ODB)
  }
  default {
    error "unknown CTS_PASS $pass"
  }
}
if {[info exists ::env(PLACED_ODB)] && $pass eq "tree"} {
  set input $::env(PLACED_ODB)
}

# clock network queries
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# nets below a clock net through buffers only
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set next [output_net [$iterm getInst]]
    if {$next ne ""} {
      lappend nets {*}[buffered_nets $next]
    }
  }
  return $nets
}

# clock arrival at each register and SRAM clock pin of one clock
proc sink_arrivals {clock_name} {
  set block [ord::get_db_block]
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[llength [get_property $pin clocks]] > 0} {
          lappend pins $pin
        }
      }
    }
  }
  set found [dict create]
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    dict set found [sta::sta_to_db_pin $pin] $arrival
  }
  return $found
}

# earliest and latest sink below a clock net, through buffers and gates
proc span {net} {
  if {[dict exists $::spans $net]} {
    return [dict get $::spans $net]
  }
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $::arrivals $iterm]} {
      set times [list [dict get $::arrivals $iterm] [dict get $::arrivals $iterm]]
    } else {
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set next [output_net [$iterm getInst]]
      if {$next eq ""} {
        continue
      }
      set times [span $next]
      if {[lindex $times 0] eq ""} {
        continue
      }
    }
    lassign $times early late
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  dict set ::spans $net [list $low $high]
  return [list $low $high]
}

# one buffer on the highest nets whose sinks are all early
proc lift {net floor ceiling step prefix} {
  lassign [span $net] low high
  if {$low eq "" || $low >= $floor} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] && $high + $step <= $ceiling - 0.03} {
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell [[[$driver getInst] getMaster] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $prefix
    incr ::lifted
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set next [output_net [$iterm getInst]]
    if {$next ne ""} {
      lift $next $floor $ceiling $step $prefix
    }
  }
}

proc find_cell {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc balance_clock {clock_name root window} {
  set step 0.15
  set ceiling ""
  for {set round 1} {$round <= 12} {incr round} {
    set ::arrivals [sink_arrivals $clock_name]
    set ::spans [dict create]
    lassign [span $root] low high
    if {$ceiling eq ""} {
      set ceiling $high
    }
    puts [format "%s round %d: sinks from %.3f to %.3f ns" $clock_name $round $low $high]
    set ::lifted 0
    lift $root [expr {$ceiling - $window}] $ceiling $step skew_${clock_name}_$round
    puts "$clock_name round $round: $::lifted nets lifted"
    if {$::lifted == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# nets of one clock branch, through buffers but not past a clock gate
proc branch_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set next [output_net [$iterm getInst]]
    if {$next ne ""} {
      lappend nets {*}[branch_nets $next]
    }
  }
  return $nets
}

proc net_arrival {net} {
  set driver [net_driver $net]
  return [get_property [get_pins [pin_name $driver]] arrival_max_rise]
}

proc distance_um {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found ax ay
  lassign [$iterm_b getAvgXY] found bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# leaf buffers far from their driver move to a nearer inner net of the same
# branch, one that drives only buffers and switches no later
proc rehang_leaves {root limit} {
  set nets {}
  set inner {}
  foreach net [branch_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend nets $net
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      lappend inner $net
    }
  }
  set moved 0
  foreach net $nets {
    set driver [net_driver $net]
    set arrival [net_arrival $net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      set distance [distance_um $driver $load]
      if {$distance <= $limit} {
        continue
      }
      set best ""
      set best_distance [expr {$distance / 2.0}]
      set below [branch_nets [output_net [$load getInst]]]
      foreach other $inner {
        if {$other eq $net || [llength [$other getITerms]] > 8 || [lsearch -exact $below $other] >= 0} {
          continue
        }
        set other_driver [net_driver $other]
        set other_arrival [net_arrival $other]
        if {$other_arrival > $arrival + 0.05 || $other_arrival < $arrival - 0.35} {
          continue
        }
        set other_distance [distance_um $other_driver $load]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne ""} {
        $load disconnect
        $load connect $best
        incr moved
        puts "[[$load getInst] getName] from [$net getName] ([format %.0f $distance] um) to [$best getName] ([format %.0f $best_distance] um)"
      }
    }
  }
  return $moved
}

# twins of a clock buffer that drives too many sinks
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set twins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      puts "clock net [$net getName] drives [llength $loads] sinks and has no buffer to twin"
      continue
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set sorted {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend sorted [list $x $y $iterm]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$buffer getName]_twin$group"
      set twin [odb::dbInst_create $block [$buffer getMaster] $name]
      set twin_net [odb::dbNet_create $block "[$net getName]_twin$group"]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm X] connect $twin_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
      }
      $twin setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $twin setPlacementStatus PLACED
      incr twins
    }
  }
  global_connect
  puts "clock buffer twins: $twins"
  return $twins
}

# clock buffer sizing
# Each clock buffer takes the smallest size whose worst output slew at this
# corner stays within the target. Leaves go first, since a smaller leaf
# lightens the net above it. Branch buffers start at sg13g2_buf_8: from
# sg13g2_buf_4 the latest CORE_CLK sink of the gated design came at 3.66 ns
# before the balance, over the 3.5 ns limit, and from sg13g2_buf_8 at 3.44.
# Leaves start at sg13g2_buf_4: an sg13g2_buf_2 with seven sinks took
# 0.33 ns at slow on the latest CORE_CLK path of a trial.
proc clock_buffer_height {inst} {
  if {[dict exists $::heights $inst]} {
    return [dict get $::heights $inst]
  }
  set height 0
  set net [output_net $inst]
  if {$net ne ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)} [[$load getMaster] getName]] && [output_net $load] ne ""} {
        set height [expr {max($height, [clock_buffer_height $load] + 1)}]
      }
    }
  }
  dict set ::heights $inst $height
  return $height
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc size_clock_buffers {target keep} {
  set block [ord::get_db_block]
  set ::heights [dict create]
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [output_net $inst] eq ""} {
      continue
    }
    if {[lsearch -exact $keep [$inst getName]] >= 0} {
      continue
    }
    dict lappend levels [clock_buffer_height $inst] [$inst getName]
  }

  # Placement parasitics are estimated again after each trial size, since
  # replace_cell drops them from the nets that it touches.
  foreach height [lsort -integer [dict keys $levels]] {
    if {$height == 0} {
      set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    } else {
      set sizes {sg13g2_buf_8 sg13g2_buf_16}
    }
    set pending [lsort [dict get $levels $height]]
    foreach size $sizes {
      foreach name $pending {
        replace_cell [get_cells $name] $size
      }
      estimate_parasitics -placement
      if {$size eq [lindex $sizes end]} {
        break
      }
      set next {}
      foreach name $pending {
        if {[worst_load_slew [output_net [$block findInst $name]]] > $target} {
          lappend next $name
        }
      }
      puts "clock buffers at height $height: [expr {[llength $pending] - [llength $next]}] x $size"
      set pending $next
      if {[llength $pending] == 0} {
        break
      }
    }
    if {[llength $pending] > 0} {
      puts "clock buffers at height $height: [llength $pending] x [lindex $sizes end]"
    }
  }
}

# driving cells from a clock pin up to the first cell that is neither a
# buffer nor a clock gate (a pad, a test clock mux or the divider)
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $path
}

# clock gate outputs
# A sg13g2_slgcp_1 that drives several leaf buffers or sinks over a long
# wire gives its group a clock-pin slew far over the target (240 ps for
# four leaf buffers at slow, Design review DR-27). Such a gate gets one
# buffer beside it that takes all its loads; the sizing below then gives
# the buffer the size its loads need. A gate that drives one tree buffer
# alone keeps it as its load, since a further buffer there only adds a
# level (0.13 ns at slow on the canceller branch in a trial).
proc buffer_gate_outputs {target} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] && [output_net $inst] ne ""} {
      dict set gates [$inst getName] $inst
    }
  }
  set count 0
  foreach name [lsort [dict keys $gates]] {
    set inst [dict get $gates $name]
    set net [output_net $inst]
    if {[fanout $net] == 1 && [llength [net_loads $net buffer]] == 1} {
      continue
    }
    if {[worst_load_slew $net] <= $target} {
      continue
    }
    incr count
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name gclk_buf_$count
    set net [output_net_any $inst]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        [output_net_any [$iterm getInst]] setSigType CLOCK
      }
    }
    estimate_parasitics -placement
  }
  puts "clock gates given an output buffer: $count"
}

# output net of a cell, whatever its signal type
proc output_net_any {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# clock gates at slow: output slew, offset of the gate's clock pin from
# its group's sinks, and the slack of its enable
proc report_clock_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] && [output_net $inst] ne ""} {
      dict set gates [$inst getName] $inst
    }
  }
  set ::arrivals [dict create]
  foreach clock_name {CORE_CLK RXCLK DCLK SCK TXCLK_DIV} {
    set ::arrivals [dict merge $::arrivals [sink_arrivals $clock_name]]
  }
  foreach name [lsort [dict keys $gates]] {
    set inst [dict get $gates $name]
    set net [output_net $inst]
    set ::spans [dict create]
    lassign [span $net] low high
    set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set enable [get_property [get_pins $name/GATE] slack_max]
    if {$low eq ""} {
      puts [format "clock gate %s: GCLK slew %.3f ns, no sinks, enable slack %s" $name [worst_load_slew $net] $enable]
      continue
    }
    puts [format "clock gate %s: GCLK slew %.3f ns, clock %.3f ns, sinks %.3f to %.3f ns, enable slack %.3f ns" \
      $name [worst_load_slew $net] $clock_arrival $low $high $enable]
  }
}

# SRAM clock pins below a clock gate
# An SRAM clocked below a register group's gate would only see edges while
# that group is enabled, and lose its writes (Design review DR-28).
proc check_sram_clocks {} {
  set faults 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr checked
      set path [clock_path $iterm]
      foreach cell $path {
        if {[regexp {^sg13g2_s?lgcp} [[$cell getMaster] getName]]} {
          puts "FAIL sram clock [pin_name $iterm] below clock gate [$cell getName]"
          incr faults
        }
      }
      set top [lindex $path end]
      if {$top eq "" || [string match sg13g2_buf* [[$top getMaster] getName]]} {
        puts "FAIL sram clock [pin_name $iterm] reaches no clock source"
        incr faults
      }
    }
  }
  if {$checked == 0} {
    puts "FAIL sram clock: no SRAM clock pin found"
    incr faults
  }
  puts "sram clock pins: $checked checked, $faults faults"
  return $faults
}

# loads on a clock net
# A load is a tree cell (buffer, inverter, clock gate or test mux) when it
# drives a net of its own. An inverter with a floating output is a dummy load
# that the builder adds for balance. Pads are left out.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    return pad
  }
  set tree [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]
  if {[string match sg13g2_mux2* $master] && [string match {*u_clock_reset*_mux*} [$inst getName]]} {
    set tree 1
  }
  if {!$tree} {
    return sink
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      return buffer
    }
  }
  return dummy
}

proc net_loads {net kind} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [load_kind $iterm] eq $kind} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# half-perimeter of a net and its longest driver-to-sink distance, in um
proc leaf_extent {net {extra ""}} {
  lassign [pin_xy [net_driver $net]] driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  set far 0
  foreach iterm [concat [net_loads $net sink] $extra] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [ord::dbu_to_microns $hpwl] [ord::dbu_to_microns $far]]
}

# net at the top of a branch, above which the driver is no buffer
proc branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# sinks split in halves across the longer side until each group has at
# most eight sinks within the given half-perimeter
proc split_group {members span} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] == 1 || ([llength $members] <= 8 && [ord::dbu_to_microns [expr {$width + $height}]] <= $span)} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_group [lrange $sorted $half end] $span]]
}

proc centroid {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# a new leaf buffer on a clock net, at the centroid of the sinks it takes
proc add_leaf_buffer {master input members} {
  set block [ord::get_db_block]
  incr ::leaf_buffers
  set buffer [odb::dbInst_create $block $master "clkleaf_$::leaf_buffers"]
  set output [odb::dbNet_create $block "clknet_leaf_repair_$::leaf_buffers"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $output
  }
  lassign [centroid $members] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc sink_members {iterms} {
  set members {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend members [list $x $y $iterm]
  }
  return $members
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# a buffer after each test clock mux that drives a long net
# The tree builder leaves the mux, a sg13g2_mux2_1 at the middle of its
# sinks, driving the first branch wire itself: on the DCLK tree that took
# 0.83 ns at slow and put the DEC flops over the 3.0 ns insertion limit. A
# sg13g2_buf_16 beside the mux takes the mux's loads, so that the mux sees
# only the buffer's input.
proc buffer_mux_outputs {min_hpwl} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]] || ![string match {*u_clock_reset*_mux*} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    lassign [$inst getLocation] x_low y_low
    set x_high $x_low
    set y_high $y_low
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      lassign [pin_xy $iterm] x y
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    set hpwl [ord::dbu_to_microns [expr {$x_high - $x_low + $y_high - $y_low}]]
    if {$hpwl < $min_hpwl} {
      puts "[$inst getName] drives [llength $loads] loads over [format %.0f $hpwl] um: no buffer"
      continue
    }
    incr added
    set buffer [odb::dbInst_create $block $master "clkbuf_mux_$added"]
    set output [odb::dbNet_create $block "clknet_mux_$added"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] drives [llength $loads] loads over [format %.0f $hpwl] um: [$buffer getName] takes them"
  }
  return $added
}

# sinks off the branch nets
# A sink on a net that also drives clock buffers switches a buffer level
# early and sees the slew of the whole branch wire. It joins the nearest
# leaf of the same branch that has room, lies within the leaf bound and
# switches within 0.1 ns of the leaf buffers on its own net. Sinks that find
# no such leaf get leaf buffers of their own on the branch net.
proc clear_branch_nets {far_limit span} {
  set block [ord::get_db_block]
  set moved 0
  set leaves_of [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
      continue
    }
    set buffers [net_loads $net buffer]
    set sinks [net_loads $net sink]
    if {[llength $buffers] == 0 || [llength $sinks] == 0} {
      continue
    }
    set root [branch_root $net]
    if {![dict exists $leaves_of $root]} {
      set leaves {}
      foreach candidate [branch_nets $root] {
        if {[llength [net_loads $candidate buffer]] == 0 && [string match sg13g2_buf* [[[[net_driver $candidate] getInst] getMaster] getName]]} {
          lappend leaves $candidate
        }
      }
      dict set leaves_of $root $leaves
    }
    set target 0.0
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    foreach buffer $buffers {
      foreach iterm [[$buffer getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set target [expr {$target + [pin_arrival $iterm]}]
        }
      }
      if {[string match sg13g2_buf* [[[$buffer getInst] getMaster] getName]]} {
        set master [[$buffer getInst] getMaster]
      }
    }
    set target [expr {$target / [llength $buffers]}]
    set left {}
    foreach sink $sinks {
      lassign [pin_xy $sink] x y
      set best ""
      set best_distance $far_limit
      foreach leaf [dict get $leaves_of $root] {
        if {[fanout $leaf] >= 8} {
          continue
        }
        set driver [net_driver $leaf]
        lassign [pin_xy $driver] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$distance > $best_distance || abs([pin_arrival $driver] - $target) > 0.1} {
          continue
        }
        if {[lindex [leaf_extent $leaf $sink] 0] > $span} {
          continue
        }
        set best $leaf
        set best_distance $distance
      }
      if {$best eq ""} {
        lappend left $sink
        continue
      }
      puts "[pin_name $sink] from branch [$net getName] to leaf [$best getName], [format %.0f $best_distance] um"
      $sink disconnect
      $sink connect $best
      incr moved
    }
    if {[llength $left] > 0} {
      foreach group [split_group [sink_members $left] $span] {
        set buffer [add_leaf_buffer $master $net $group]
        puts "[llength $group] sinks from branch [$net getName] to new leaf buffer [$buffer getName]"
      }
    }
  }
  puts "sinks moved from branch nets to leaves: $moved"
}

# long leaf nets
# A leaf whose sinks lie beyond the bound is split into groups, each driven
# by a twin of the leaf buffer at the centroid of its sinks, on the input net
# of the leaf buffer, so that the long wire becomes a branch wire into one
# buffer pin. The dummy loads of a split leaf are removed.
proc split_long_leaves {far_limit hpwl_limit span} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
      continue
    }
    if {[llength [net_loads $net buffer]] > 0 || [llength [net_loads $net sink]] == 0} {
      continue
    }
    lassign [leaf_extent $net] hpwl far
    if {$hpwl <= $hpwl_limit && $far <= $far_limit} {
      continue
    }
    set driver [[net_driver $net] getInst]
    set groups [split_group [sink_members [net_loads $net sink]] $span]
    if {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
      foreach dummy [net_loads $net dummy] {
        odb::dbInst_destroy [$dummy getInst]
      }
      set input [[$driver findITerm A] getNet]
      lassign [centroid [lindex $groups 0]] x y
      $driver setLocation $x $y
      set groups [lrange $groups 1 end]
      set master [$driver getMaster]
    } else {
      set input $net
      set master [[ord::get_db] findMaster sg13g2_buf_16]
    }
    foreach group $groups {
      add_leaf_buffer $master $input $group
    }
    puts [format "leaf %s split, %.0f um half-perimeter, %.0f um to the farthest sink" [$net getName] $hpwl $far]
    incr split
  }
  puts "long leaves split: $split"
}

# clock buffers whose loads have all moved away, from the leaves up
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set net [output_net $inst]
      if {$net eq "" || [fanout $net] > 0 || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "idle clock buffers removed: $removed"
}

# leaf structure
# Every sink must sit on a leaf net, and every leaf stays within the bound
# and every clock net within the fanout limit of 8.
proc check_leaves {far_limit hpwl_limit} {
  set block [ord::get_db_block]
  set faults 0
  set longest 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [net_driver $net] eq ""} {
      continue
    }
    set sinks [net_loads $net sink]
    if {[fanout $net] > 8} {
      puts "FAIL clock net [$net getName] drives [fanout $net] pins"
      incr faults
    }
    if {[llength $sinks] == 0} {
      continue
    }
    if {[llength [net_loads $net buffer]] > 0} {
      foreach sink $sinks {
        puts "FAIL sink [pin_name $sink] on branch net [$net getName]"
        incr faults
      }
      continue
    }
    lassign [leaf_extent $net] hpwl far
    set longest [expr {max($longest, $hpwl)}]
    if {$hpwl > $hpwl_limit || $far > $far_limit} {
      puts [format "FAIL leaf %s: %.0f um half-perimeter, %.0f um to the farthest sink" [$net getName] $hpwl $far]
      incr faults
    }
  }
  puts [format "clock leaves: longest half-perimeter %.0f um, %d faults" $longest $faults]
  incr faults [check_sram_clocks]
  return $faults
}

read_libraries $corner
read_db $input
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells */sg13g2_IOPad*]

# leaf bound in um
# The clock wire estimate of 2.49 ohm and 0.145 fF per um gives a leaf wire
# of length L an Elmore delay of 0.18 fs times L squared, 4 ps at 150 um and
# 180 ps at the 1 mm of the worst leaf the builder left. Sinks of a new leaf
# are grouped within a half-perimeter of 120 um, and after legalization a
# leaf may reach 150 um from its buffer and 200 um in half-perimeter. Eight
# sinks so placed on an sg13g2_buf_16 stay well under the clock-pin slew
# limit of 150 ps, which holds at the typical corner.
set leaf_span 120.0
set leaf_far 150.0
set leaf_hpwl 200.0

# clock-pin slew target at the slow corner (Specification, Clocks and clocking)
set clock_slew_target 0.100
if {$pass eq "check"} {
  if {[check_leaves $leaf_far $leaf_hpwl] > 0} {
    puts "clock tree check failed on $input"
    exit 1
  }
  puts "clock tree check passed on $input"
  exit 0
}

if {$pass eq "tree"} {
  read_sdc constraints/pamir_$mode.sdc

  # The tree builder sets each test clock mux at the middle of its sinks. A
  # mux held at its pad gave RXCLK and DCLK 0.4 ns more insertion, so the
  # muxes are left free.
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

  # test clock muxes off the tree
  # Each domain's test mux takes core_clk in shift. Left on the tree, its
  # input would be balanced like a register and the domain tree would come
  # on top of the full CORE_CLK latency, so the inputs are cut here and
  # joined to the trunk after the tree is built.
  set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set test_mux_pins {}
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [string match {*u_clock_reset*_mux*} [$inst getName]]} {
      lappend test_mux_pins $iterm
      $iterm disconnect
    }
  }
  puts "test mux clock inputs off the tree: [llength $test_mux_pins]"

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
    -dont_use_dummy_load \
    -repair_clock_nets
  buffer_mux_outputs 150.0
  global_connect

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
  # Each SRAM clock pin gets a twin of the nearest leaf buffer, on that
  # buffer's input net, so that it is clocked with the registers beside it
  # while the leaf keeps its own slew.
  set sram_twins 0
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
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[llength [[[[$driver getInst] findITerm A] getNet] getITerms]] > 8} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$leaf eq "" || $distance < $best} {
        set leaf $net
        set best $distance
      }
    }
    if {$leaf eq ""} {
      error "no leaf of $root with room for [[$iterm getInst] getName]"
    }
    set buffer [[net_driver $leaf] getInst]
    incr sram_twins
    set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_sram$sram_twins"]
    set twin_net [odb::dbNet_create $block "[$leaf getName]_sram$sram_twins"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    $iterm connect $twin_net
    # The twin stands on the way from the leaf buffer to the clock pin, at
    # most 60 um from the pin, so that its own wire stays short; the leaf
    # buffer's input net takes the rest of the distance.
    lassign [$buffer getLocation] buffer_x buffer_y
    set pull [expr {$best > 0 ? max(0.0, 1.0 - [ord::microns_to_dbu 60.0] / double($best)) : 0.0}]
    set twin_x [expr {round($x + ($buffer_x - $x) * (1.0 - $pull))}]
    set twin_y [expr {round($y + ($buffer_y - $y) * (1.0 - $pull))}]
    $twin setLocation $twin_x $twin_y
    $twin setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] [[$iterm getMTerm] getName] beside [$leaf getName], [ord::dbu_to_microns $best] um"
  }
  global_connect
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # test mux inputs on the trunk
  # Each input goes to the buffered CORE_CLK net whose driver gives the
  # earliest arrival after 1 ns for each millimetre of new wire. The pad
  # net itself is left alone, since its load sets the whole tree's latency.
  set trunk_nets [buffered_nets $pad_net]
  foreach iterm $test_mux_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost 0
    foreach net $trunk_nets {
      if {[llength [$net getITerms]] > 7} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
      set cost [expr {$arrival + 1.0e-3 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName] [[$iterm getMTerm] getName] on [$best getName]"
  }
  estimate_parasitics -placement

  # main root on a trunk driver of its own
  # The buffer after the core_clk pad drives the root of the register tree,
  # the combiner gate and the test mux inputs over one wire, with 0.49 ns of
  # slew at its loads in a trial, and the register tree's root came 0.53 ns
  # after it. Each buffer load of that net gets a twin of the trunk buffer
  # on the pad net, beside it, so that the long wire to the register tree
  # carries no other branch.
  set trunk_buffer [[net_driver $trunk] getInst]
  set trunk_input [[$trunk_buffer findITerm A] getNet]
  set trunk_twins 0
  set trunk_loads [dict create]
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      dict set trunk_loads [pin_name $iterm] $iterm
    }
  }
  foreach name [lsort [dict keys $trunk_loads]] {
    set iterm [dict get $trunk_loads $name]
    incr trunk_twins
    set twin [odb::dbInst_create $block [$trunk_buffer getMaster] "[$trunk_buffer getName]_trunk$trunk_twins"]
    set twin_net [odb::dbNet_create $block "[$trunk getName]_trunk$trunk_twins"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $trunk_input
    [$twin findITerm X] connect $twin_net
    $iterm disconnect
    $iterm connect $twin_net
    lassign [$trunk_buffer getLocation] trunk_x trunk_y
    $twin setLocation $trunk_x $trunk_y
    $twin setPlacementStatus PLACED
    puts "trunk twin [$twin getName] drives $name"
  }
  global_connect
  estimate_parasitics -placement

  # leaf nets
  # The builder hangs some sinks on branch nets and leaves some leaf buffers
  # far from their sinks, up to 1.3 mm on the DCLK tree. Both are put right
  # first, since the new leaf buffers add load to the nets above them.
  set ::leaf_buffers 0
  clear_branch_nets $leaf_far $leaf_span
  split_long_leaves $leaf_far $leaf_hpwl $leaf_span
  global_connect
  puts "leaf buffers added: $::leaf_buffers"

  # TX launch leaves by lane
  # The launch flops line 1.1 mm of the east edge. Once their long leaves are
  # split, the two lanes hang on branches of different length, which put lane
  # B 0.26 ns behind lane A and the regenerator. The leaf buffers of each lane
  # move to a net of their own, driven from the middle of the lane, and both
  # lane nets hang on the net that fed the branches they replace. The
  # regenerator select goes with lane A, whose leaf it shares.
  set select_branch [[[[net_driver [$select_pin getNet]] getInst] findITerm A] getNet]
  set launch_root [[[[net_driver $select_branch] getInst] findITerm A] getNet]
  set launch_master [[[net_driver $select_branch] getInst] getMaster]
  set lane_drivers [dict create a [list [[net_driver [$select_pin getNet]] getInst]] b {}]
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\\/u_tx_output\\/launch_([ab])_} [$inst getName] -> lane]} {
      dict lappend lane_drivers $lane [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    }
  }
  set taken {}
  foreach lane {a b} {
    set members {}
    set by_name [dict create]
    foreach driver [dict get $lane_drivers $lane] {
      dict set by_name [$driver getName] $driver
    }
    foreach driver_name [lsort [dict keys $by_name]] {
      set driver [dict get $by_name $driver_name]
      if {[lsearch -exact $taken $driver] >= 0} {
        continue
      }
      lappend taken $driver
      lassign [pin_xy [$driver findITerm A]] x y
      lappend members [list $x $y [$driver findITerm A]]
    }
    set spine [add_leaf_buffer $launch_master $launch_root $members]
    puts "TX lane $lane: [llength $members] leaf buffers on [$spine getName]"
  }
  remove_idle_buffers
  estimate_parasitics -placement

  # clock fanout
  # The builder leaves some small gated branches on one buffer with more than
  # eight sinks, and the new leaf buffers overload some branch nets. Their
  # loads are shared out over twins of the driver on the same input net, so
  # that the branch keeps its depth. Twins load the net above in turn, so
  # the step repeats until no net is over the limit.
  for {set round 1} {$round <= 4} {incr round} {
    if {[split_clock_fanout 8] == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # long leaf wires
  # The tree builder hangs some leaf buffers on a tap across the die, up to a
  # millimetre away. Each buffer more than 300 um from its driver is moved to
  # the nearest net of the same branch whose driver switches no later, and
  # never across a clock gate. The ungated RXCLK and DCLK trees start at
  # their test muxes.
  set gate_outputs {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set gate_net [output_net $inst]
      if {$gate_net ne ""} {
        lappend gate_outputs $gate_net
      }
    }
  }
  set rx_root [[[find_cell {*u_rx_mux*}] findITerm X] getNet]
  set dec_root [[[find_cell {*u_dec_mux*}] findITerm X] getNet]
  set moved 0
  foreach root [concat [list $pad_net $rx_root $dec_root] $gate_outputs] {
    incr moved [rehang_leaves $root 300.0]
  }
  puts "leaf buffers moved nearer: $moved"
  remove_idle_buffers
  estimate_parasitics -placement

  # clock buffer sizes
  # The builder puts sg13g2_buf_16 at every level, which drew 24.8 mW of
  # clock power in release 1.1. Each buffer now takes the smallest size that
  # holds its sinks within the slew target. The TX launch leaves, their lane
  # buffers and the buffer above them keep their size, because their matched
  # delays against the regenerator set the TX skew.
  set tx_kept {}
  foreach inst [$block getInsts] {
    if {![string match {u_core\\/u_tx_output\\/launch_*} [$inst getName]]} {
      continue
    }
    set leaf_buffer [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    set lane_buffer [[net_driver [[$leaf_buffer findITerm A] getNet]] getInst]
    set launch_buffer [[net_driver [[$lane_buffer findITerm A] getNet]] getInst]
    # The buffers above the launch parent, up to the divider's test mux,
    # keep their size too (Design review DR-32), since TXCLK_DIV reaches
    # the launch flops 4.65 ns after the pad and its timing against
    # CORE_CLK was closed with them.
    set above [clock_path [$launch_buffer findITerm A]]
    foreach kept [concat [list $leaf_buffer $lane_buffer $launch_buffer] $above] {
      if {[string match sg13g2_buf* [[$kept getMaster] getName]] && [lsearch -exact $tx_kept [$kept getName]] < 0} {
        lappend tx_kept [$kept getName]
      }
    }
  }
  puts "TX launch buffers kept: [lsort $tx_kept]"
  buffer_gate_outputs $clock_slew_target
  size_clock_buffers $clock_slew_target $tx_kept
  estimate_parasitics -placement

  # skew by clock
  # The tree builder leaves the sinks near each root early and those at the
  # far end of long leaf wires or behind a clock gate late. Every clock net
  # whose sinks are all early gets one more buffer of its driver's size, from
  # the root down, until the sinks lie within the window below the latest
  # one. The windows leave room for routed wires under the skew limits.
  foreach {clock_name root window} [list CORE_CLK $pad_net 0.40 RXCLK $rx_root 0.30 DCLK $dec_root 0.30] {
    balance_clock $clock_name $root $window
  }
  report_clock_skew
  report_clock_gates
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

# A round can stop with RSZ-0064 on a few endpoints where the read mux of
# the LLR FIFO feeds the TX launch flops, and a further round mends them.
for {set round 2} {$round <= 3 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {incr round} {
  repair_timing -hold -hold_margin 0.1
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

if {[check_leaves $leaf_far $leaf_hpwl] > 0} {
  error "clock leaves out of bounds"
}
save_stage $output
