source flow/settings.tcl
source flow/common.tcl
read_libraries slow
read_db $build_dir/5_2_place.odb
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set chain_count 12

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# cached net drivers
set drivers {}
proc driver_of {net} {
  global drivers
  if {![dict exists $drivers $net]} {
    dict set drivers $net NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers $net $iterm
        break
      }
    }
  }
  return [dict get $drivers $net]
}

proc pad_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "no pad cell with $pin on port $port"
}

proc flop_on {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] has [llength $found] scan flops on $pin"
  }
  return [lindex $found 0]
}

# interface flop of a pad, across any buffers that repair put between them
proc interface_flop {net pin} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm SCD] ne "NULL"} {
        return $inst
      }
      if {![string match *_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      if {$pin eq "D" && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm X] getNet]
      } elseif {$pin eq "Q" && [[$iterm getMTerm] getName] eq "X"} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan flop with $pin behind [$net getName]"
}

# clock tree and edge of a flop
# A clock is followed back through buffers, inverters and clock gates. The
# tree is named by the first mux or pad on the way, because in shift every
# test mux output carries its own tree of CORE_CLK.
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_slgcp_|_lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {_(buf|inv)_} $master]} {
      if {[string match *_inv_* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  error "clock of [$flop getName] is deeper than 100 cells"
}

# scan enable inside the core
set scan_enable [pad_net scan_en p2c]

# scan flops by tree
set flops {}
set tree_of {}
set falling {}
set tree_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }

  # Spare flops are placed with their clock, scan and reset pins tied and
  # are dont_touch, so they join no chain.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lappend flops $inst
  lassign [clock_of $inst] tree inverted
  dict set tree_of $inst $tree
  dict lappend tree_flops $tree $inst
  if {$inverted} {
    dict set falling $inst 1
  }
}
puts "scan flops: [llength $flops]"
foreach tree [dict keys $tree_flops] {
  puts "clock tree $tree: [llength [dict get $tree_flops $tree]] flops"
}
foreach flop [dict keys $falling] {
  puts "falling edge: [$flop getName]"
}

# synchronizer pairs
# Each first stage is followed by its own second stage, whose scan input is
# the net that already joins them, so the first stage feeds nothing else.
set second_of {}
set paired {}
foreach flop $flops {
  if {![string match *sync_q1* [$flop getName]]} {
    continue
  }
  set second [flop_on [[$flop findITerm Q] getNet] D]
  if {[dict get $tree_of $second] ne [dict get $tree_of $flop]} {
    error "synchronizer [$flop getName] spans two clock trees"
  }
  dict set second_of $flop $second
  dict set paired $second 1
}
puts "synchronizer pairs: [dict size $second_of]"

# chain ends
set ports {}
for {set k 0} {$k < 6} {incr k} {
  lappend ports [list rx_i_data\[$k\] tx_a_data\[$k\]]
}
for {set k 0} {$k < 6} {incr k} {
  lappend ports [list rx_q_data\[$k\] tx_b_data\[$k\]]
}
set first_flop {}
set last_flop {}
set pad_y {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $ports $k] scan_in scan_out
  set capture [interface_flop [pad_net $scan_in p2c] D]
  set launch [interface_flop [pad_net $scan_out c2p] Q]
  dict set first_flop $k $capture
  dict set last_flop $k $launch
  lassign [$capture getLocation] x y
  dict set pad_y $k $y
}
set rx_tree [dict get $tree_of [dict get $first_flop 0]]
set tx_tree [dict get $tree_of [dict get $last_flop 0]]
for {set k 0} {$k < $chain_count} {incr k} {
  if {[dict get $tree_of [dict get $first_flop $k]] ne $rx_tree
      || [dict get $tree_of [dict get $last_flop $k]] ne $tx_tree} {
    error "chain $k ends are not on the RX and TX trees"
  }
}
set ends [concat [dict values $first_flop] [dict values $last_flop]]

# falling-edge flops
# Such a flop must end its section, and the TX section ends at a launch flop.
foreach flop [dict keys $falling] {
  if {[dict get $tree_of $flop] eq $tx_tree} {
    error "falling-edge flop [$flop getName] on the TX tree cannot end a section"
  }
}

# units of single flops and synchronizer pairs
set units {}
set unit_x {}
set unit_y {}
foreach flop $flops {
  if {[dict exists $paired $flop] || $flop in $ends} {
    continue
  }
  set unit [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend unit [dict get $second_of $flop]
  }
  lassign [$flop getLocation] x y
  dict set unit_x $unit [um $x]
  dict set unit_y $unit [um $y]
  dict lappend units [dict get $tree_of $flop] $unit
}

# chains from north to south
# RX and TX data pads run in the same order down their edges, so the chains
# take the bands of the core in the order of their pads.
set band_order [lsort -integer -decreasing -stride 2 -index 1 $pad_y]
set order {}
foreach {k y} $band_order {
  lappend order $k
}

proc by_y {units} {
  global unit_y
  set keyed {}
  foreach unit $units {
    lappend keyed [list $unit [dict get $unit_y $unit]]
  }
  set sorted {}
  foreach item [lsort -real -decreasing -index 1 $keyed] {
    lappend sorted [lindex $item 0]
  }
  return $sorted
}

# splits units sorted by y into groups of the given flop counts, in band
# order, with the last band taking what is left
proc split_bands {units sizes} {
  global order
  set groups {}
  set band 0
  set filled 0
  foreach k $order {
    dict set groups $k {}
  }
  foreach unit $units {
    if {$filled >= [lindex $sizes $band] && $band < [llength $order] - 1} {
      incr band
      set filled 0
    }
    dict lappend groups [lindex $order $band] $unit
    incr filled [llength $unit]
  }
  return $groups
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

proc even_sizes {total} {
  global chain_count
  set sizes {}
  for {set i 0} {$i < $chain_count} {incr i} {
    lappend sizes [expr {($total * ($i + 1)) / $chain_count - ($total * $i) / $chain_count}]
  }
  return $sizes
}

# RX and TX flops to the nearest chain end
proc nearest_end {units ends} {
  global unit_x unit_y order
  set groups {}
  foreach k $order {
    dict set groups $k {}
  }
  foreach unit $units {
    set best ""
    foreach k $order {
      lassign [[dict get $ends $k] getLocation] x y
      set distance [expr {abs([um $x] - [dict get $unit_x $unit]) + abs([um $y] - [dict get $unit_y $unit])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    dict lappend groups $best $unit
  }
  return $groups
}

set rx_groups [nearest_end [dict get $units $rx_tree] $first_flop]
set tx_groups [nearest_end [dict get $units $tx_tree] $last_flop]

proc centre_of {units} {
  global unit_x unit_y
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [dict get $unit_x $unit]}]
    set y [expr {$y + [dict get $unit_y $unit]}]
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

proc nearest_index {units x y} {
  global unit_x unit_y
  set best 0
  set best_distance -1
  set i 0
  foreach unit $units {
    set distance [expr {abs([dict get $unit_x $unit] - $x) + abs([dict get $unit_y $unit] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
    incr i
  }
  return $best
}

# main tree and the small ones
set main_tree ""
foreach tree [dict keys $units] {
  if {$tree in [list $rx_tree $tx_tree]} {
    continue
  }
  if {$main_tree eq "" || [llength [dict get $units $tree]] > [llength [dict get $units $main_tree]]} {
    set main_tree $tree
  }
}
set main_units [by_y [dict get $units $main_tree]]

# each small tree whole into the band of its centre
set bands [split_bands $main_units [even_sizes [flop_count $main_units]]]
set small_of {}
foreach tree [dict keys $units] {
  if {$tree in [list $rx_tree $tx_tree $main_tree]} {
    continue
  }
  lassign [centre_of [dict get $units $tree]] x centre
  set best ""
  foreach k $order {
    set top [dict get $unit_y [lindex [dict get $bands $k] 0]]
    if {$best eq "" || $centre <= $top} {
      set best $k
    }
  }
  dict lappend small_of $best $tree
}

# main tree counts that balance the chains
set target [expr {int(ceil([llength $flops] / double($chain_count)))}]
set other {}
foreach k $order {
  set count [expr {2 + [flop_count [dict get $rx_groups $k]] + [flop_count [dict get $tx_groups $k]]}]
  if {[dict exists $small_of $k]} {
    foreach tree [dict get $small_of $k] {
      incr count [flop_count [dict get $units $tree]]
    }
  }
  dict set other $k $count
}
set sizes {}
foreach k $order {
  lappend sizes [expr {max(0, $target - [dict get $other $k])}]
}
set bands [split_bands $main_units $sizes]

# section order
# Nearest neighbour from the given point, with falling-edge flops moved to
# the end: a falling-edge flop that ends a section needs no lockup, since
# the next rising edge comes half a period after its own.
proc nearest_path {units x y} {
  global unit_x unit_y falling
  set path {}
  set left $units
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0.0
    set i 0
    foreach unit $left {
      set distance [expr {abs([dict get $unit_x $unit] - $x) + abs([dict get $unit_y $unit] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $unit
    set x [dict get $unit_x $unit]
    set y [dict get $unit_y $unit]
  }
  set rising {}
  set late {}
  foreach unit $path {
    if {[dict exists $falling [lindex $unit end]]} {
      lappend late $unit
    } else {
      lappend rising $unit
    }
  }
  return [concat $rising $late]
}

# serpentine from west to east
# Columns are twice the mean flop spacing of the band wide.
proc serpentine {units start_y} {
  global unit_x unit_y
  if {[llength $units] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [dict get $unit_x $unit]
    lappend ys [dict get $unit_y $unit]
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ($right - $left) * ($top - $bottom))}]
  set width [expr {max(10.0, 2.0 * sqrt($area / [llength $units]))}]
  set columns {}
  foreach unit $units {
    dict lappend columns [expr {int(([dict get $unit_x $unit] - $left) / $width)}] $unit
  }
  set down [expr {$start_y > ($top + $bottom) / 2.0}]
  set path {}
  foreach column [lsort -integer [dict keys $columns]] {
    set keyed {}
    foreach unit [dict get $columns $column] {
      lappend keyed [list $unit [dict get $unit_y $unit]]
    }
    if {$down} {
      set keyed [lsort -real -decreasing -index 1 $keyed]
    } else {
      set keyed [lsort -real -increasing -index 1 $keyed]
    }
    foreach item $keyed {
      lappend path [lindex $item 0]
    }
    set down [expr {!$down}]
  }
  return $path
}

proc flop_xy {flop} {
  lassign [$flop getLocation] x y
  return [list [um $x] [um $y]]
}

# chain paths
set chains {}
foreach k $order {
  set capture [dict get $first_flop $k]
  set launch [dict get $last_flop $k]
  lassign [flop_xy $capture] x y
  set path [list [list $capture]]
  set path [concat $path [nearest_path [dict get $rx_groups $k] $x $y]]
  lassign [flop_xy [lindex $path end end]] x y
  set core_path [serpentine [dict get $bands $k] $y]
  if {[llength $core_path] < 2} {
    error "chain $k has no main tree section to carry its other trees"
  }

  # Small trees are entered from the main tree and left to it, where the
  # serpentine passes nearest to them. The functional constraints bound only
  # the crossings between CORE_CLK and each other clock, so a scan path from
  # RXCLK straight into DCLK or SCK would be timed between unrelated clocks
  # and fail.
  set inserts {}
  if {[dict exists $small_of $k]} {
    foreach tree [dict get $small_of $k] {
      lassign [centre_of [dict get $units $tree]] x y
      set at [nearest_index $core_path $x $y]
      lappend inserts [list [expr {min($at, [llength $core_path] - 2)}] $tree]
    }
  }
  set from 0
  foreach insert [lsort -integer -index 0 $inserts] {
    lassign $insert at tree
    set at [expr {max($at, $from)}]
    set path [concat $path [lrange $core_path $from $at]]
    set from [expr {$at + 1}]
    lassign [flop_xy [lindex $path end end]] x y
    set path [concat $path [nearest_path [dict get $units $tree] $x $y]]
  }
  set path [concat $path [lrange $core_path $from end]]
  lassign [flop_xy $launch] x y
  set tail [lreverse [nearest_path [dict get $tx_groups $k] $x $y]]
  set path [concat $path $tail [list [list $launch]]]
  set chain {}
  foreach unit $path {
    foreach flop $unit {
      lappend chain $flop
    }
  }
  dict set chains $k $chain
}

# every flop on exactly one chain
set seen {}
foreach k [dict keys $chains] {
  foreach flop [dict get $chains $k] {
    dict incr seen $flop
  }
}
set missing 0
foreach flop $flops {
  if {![dict exists $seen $flop] || [dict get $seen $flop] != 1} {
    puts "not on exactly one chain: [$flop getName]"
    incr missing
  }
}
if {$missing > 0 || [dict size $seen] != [llength $flops]} {
  error "$missing scan flops are not on exactly one chain"
}

# stitching
proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach flop $flops {
  connect [$flop findITerm SCE] $scan_enable
}

set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set total_lockups 0
foreach k [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $k]
  set capture [lindex $chain 0]
  connect [$capture findITerm SCD] [[$capture findITerm D] getNet]
  set count 0
  set wire 0.0
  set previous $capture
  foreach flop [lrange $chain 1 end] {
    set launch_net [[$previous findITerm Q] getNet]
    if {[dict get $tree_of $flop] ne [dict get $tree_of $previous] && ![dict exists $falling $previous]} {
      set name scan_lockup_${k}_$count
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set out [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $launch_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm Q] connect $out
      connect [$flop findITerm SCD] $out
      lassign [$previous getLocation] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr count
    } else {
      connect [$flop findITerm SCD] $launch_net
    }
    lassign [flop_xy $previous] x1 y1
    lassign [flop_xy $flop] x2 y2
    set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    set previous $flop
  }
  set rising 0
  foreach flop $chain {
    if {![dict exists $falling $flop]} {
      incr rising
    }
  }
  puts [format "chain %2d: %4d flops, %4d rising edge, %d lockups, %.0f um of scan wire" \
    $k [llength $chain] $rising $count $wire]
  incr total_lockups $count
}
puts "lockup latches: $total_lockups"

# scan enable buffering and legalization
# The scan enable now reaches every flop, far past the fanout limit, so the
# placed design is repaired once more before the new cells are legalized.
# Case analysis would hide the net from repair, so it is lifted here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
save_stage 5_5_chains
