source flow/settings.tcl
source flow/common.tcl
read_libraries slow
read_db $build_dir/4_pdn.odb
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl

# Placement is timed at the slow corner alone. TXCLK_DIV and TXCLK are
# propagated so that the TX ports see the tx_clk mux and pad, which an ideal
# TXCLK lacks.
set_propagated_clock [get_clocks {TXCLK_DIV TXCLK}]
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Flops on a pad or SRAM pin: D on the pin's net for a pin that drives, Q on
# it for a pin that is driven.
proc flops_on {iterm} {
  set flops {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $flops
  }
  set driven [expr {[$iterm getIoType] eq "INPUT"}]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set pin [[$other getMTerm] getName]
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    if {($driven && $pin eq "Q") || (!$driven && $pin eq "D")} {
      lappend flops $inst
    }
  }
  return $flops
}

# Sets a flop on the first free spot of the rows from y onwards, stepping by
# whole rows in the given direction, and holds it there for global placement.
set taken {}
set preplaced {}
proc place_near {flop x y step} {
  global core_left core_bottom taken preplaced
  set block [ord::get_db_block]
  set width [um [[$flop getMaster] getWidth]]
  set x [expr {$core_left + round(($x - $width / 2.0 - $core_left) / 0.48) * 0.48}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / 3.78 + 1e-6) * 3.78}]
  for {set tries 0} {$tries < 30} {incr tries} {
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [$box xMax] >= [dbu [expr {$x + $width}]]} {
        set row $candidate
      }
    }
    set free [expr {$row ne ""}]
    if {$free && [dict exists $taken $y]} {
      foreach {left right} [dict get $taken $y] {
        if {$x < $right && $left < $x + $width} {
          set free 0
        }
      }
    }
    if {$free} {
      dict lappend taken $y $x [expr {$x + $width}]
      $flop setOrient [$row getOrient]
      $flop setLocation [dbu $x] [dbu $y]
      $flop setPlacementStatus FIRM
      lappend preplaced $flop
      return
    }
    set y [expr {$y + $step * 3.78}]
  }
  error "no free site near $x $y for [$flop getName]"
}

# interface flops
# Each flop that captures an input pad or drives an output pad is set in the
# rows just inside the core, in front of its pad.
set interface 0
foreach side {north south east west} {
  foreach name [set pads_$side] {
    set pad [$block findInst $name]
    foreach pin {p2c c2p} {
      set iterm [$pad findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [um $x]
      set y [um $y]
      foreach flop [flops_on $iterm] {
        switch $side {
          north {
            place_near $flop $x [expr {$core_top - $interface_inset}] -1
          }
          south {
            place_near $flop $x [expr {$core_bottom + $interface_inset}] 1
          }
          west {
            place_near $flop [expr {$core_left + $interface_inset}] $y -1
          }
          east {
            place_near $flop [expr {$core_right - $interface_inset}] $y -1
          }
        }
        incr interface
      }
    }
  }
}
puts "interface flops placed: $interface"

# SRAM registers
# The register on each SRAM pin is set in front of that pin, just outside the
# pin-edge halo, so that the bank channels hold them.
set registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[um [$box yMin]] - $halo_pin - 3.78}]
    set step -1
  } else {
    set y [expr {[um [$box yMax]] + $halo_pin}]
    set step 1
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x pin_y
    foreach flop [flops_on $iterm] {
      if {[$flop getPlacementStatus] ne "FIRM"} {
        place_near $flop [um $x] $y $step
        incr registers
      }
    }
  }
}
puts "SRAM registers placed: $registers"

# REV tie cells
# Each REV bit has a tie cell of its own, kept through synthesis. The tie
# fanout repair below would otherwise replace it by a copy beside its load,
# which leaves the bit no cell for a metal-only change to reconnect.
set rev_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\\/u_spi_regs\\/u_rev_([0-9]+)\\/tie\.u_cell$} [$inst getName] -> bit]} {
    dict set rev_ties $bit $inst
  }
}
if {[lsort -integer [dict keys $rev_ties]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "REV tie cells for bits [lsort -integer [dict keys $rev_ties]], 0 to 15 expected"
}
dict for {bit tie} $rev_ties {
  $tie setDoNotTouch 1
}

# tie cells
# Synthesis leaves one tie cell for each constant, which drives thousands of
# reset and SRAM pins across the die. Each group of nearby pins gets its own.
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tiehi/L_HI

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_stage 5_1_global_place

# electrical repair and legalization
# The preplaced flops are released so that the legalizer can settle them on
# the nearest free sites.
foreach flop $preplaced {
  $flop setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
# Only setup is repaired here, with a margin against the tree and routing.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement

# REV tie pairs
# Beside each REV tie cell goes one of the other value with its output open,
# so that a metal-only release can change the bit.
foreach bit [lsort -integer [dict keys $rev_ties]] {
  set tie [dict get $rev_ties $bit]
  if {[[$tie getMaster] getName] eq "sg13g2_tiehi"} {
    set other_master sg13g2_tielo
  } else {
    set other_master sg13g2_tiehi
  }
  set other [odb::dbInst_create $block [[ord::get_db] findMaster $other_master] rev_spare_$bit]
  lassign [$tie getLocation] x y
  $other setLocation $x $y
  $other setPlacementStatus PLACED
}
detailed_placement
global_connect
foreach bit [lsort -integer [dict keys $rev_ties]] {
  [$block findInst rev_spare_$bit] setDoNotTouch 1
}

# spare clusters
source flow/spares.tcl
place_spare_clusters

check_placement -verbose
save_stage 5_2_place

