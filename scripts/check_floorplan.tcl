source flow/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# targets
# The targets are typed here rather than read from the flow settings, so that
# a changed setting cannot move them.
set target_utilization 53.0
set target_halo_pin 15.0
set target_halo_other 40.0
set target_channel 100.0
set target_interface 100.0
set target_signal_layers {Metal1 TopMetal1}
set target_supply_layer TopMetal2
set target_order {
  north {core_clk rst_n spi_sck spi_cs_n spi_mosi spi_miso irq test_mode scan_en}
  west {rx_clk rx_i_valid rx_i_data_5 rx_i_data_4 rx_i_data_3 rx_i_data_2 rx_i_data_1
        rx_i_data_0 rx_q_sob rx_q_data_5 rx_q_data_4 rx_q_data_3 rx_q_data_2 rx_q_data_1
        rx_q_data_0}
  east {tx_a_valid tx_a_data_5 tx_a_data_4 tx_a_data_3 tx_a_data_2 tx_a_data_1 tx_a_data_0
        tx_clk tx_b_sob tx_b_data_5 tx_b_data_4 tx_b_data_3 tx_b_data_2 tx_b_data_1
        tx_b_data_0}
  south {dec_data_1 dec_data_0 dec_valid dclk dec_last dec_data_3 dec_data_2}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_side [um [$die xMax]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# utilization and shape
# Placement comes before scan stitching, the clock tree and hold repair,
# which add about 5 points, so the placed design may lie up to 6 points
# under the target and never above it.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isCore] && ![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
result utilization [expr {$utilization <= $target_utilization && $utilization >= $target_utilization - 6.0}] \
  [format "%.1f%% of a %.2f x %.2f um core, target %.0f%%" $utilization $core_width $core_height $target_utilization]
result square_core [expr {abs($core_width - $core_height) <= 1.0}] \
  [format "sides differ by %.2f um" [expr {abs($core_width - $core_height)}]]
result utilization_setting [expr {$core_utilization == $target_utilization}] "flow setting $core_utilization%"

# pad sides and order
# A pad's side follows from where it stands in the ring. The side of every
# port is also read from the pin table of the interface document.
proc pad_side {inst} {
  global die_side
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list north [expr {$die_side - $y}] south $y west $x east [expr {$die_side - $x}]]
  set side ""
  set nearest 1e9
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return [list $side $x $y]
}

set documented {}
set text [read [open doc/interface.rst]]
foreach {match port side} [regexp -all -inline {\* - ``([a-z_]+)(?:\[[0-9:]+\])?``\s+- (?:in|out)\s+- (north|south|east|west)} $text] {
  dict set documented $port $side
}
result documented_sides [expr {[dict size $documented] == 23}] "[dict size $documented] ports read from the pin table"

dict for {side names} $target_order {
  set positions {}
  foreach name $names {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      result pad_$name 0 "no pad instance"
      continue
    }
    lassign [pad_side $inst] placed x y
    set port [regsub {_[0-9]+$} $name ""]
    if {$placed ne $side || ([dict exists $documented $port] && [dict get $documented $port] ne $side)} {
      result side_$name 0 "placed $placed, planned $side"
    }
    lappend positions [expr {$side in {north south} ? $x : -$y}]
  }
  set ordered [expr {$positions eq [lsort -real $positions]}]
  result order_$side $ordered "[llength $positions] signal pads in pad order"

  set supplies {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)$} $master -> kind] && [lindex [pad_side $inst] 0] eq $side} {
      lappend supplies $kind
    }
  }
  set supplies [lsort -unique $supplies]
  result supply_$side [expr {[llength $supplies] == 4}] "supply pads: $supplies"
}

# core_clk opens the north side at the NW corner, and rx_clk stands beside it
# on the west side.
set clock_pad [$block findInst u_pad_core_clk]
set rx_pad [$block findInst u_pad_rx_clk]
set corner_end [expr {$pad_row_offset + $pad_depth}]
set clock_gap [expr {[um [[$clock_pad getBBox] xMin]] - $corner_end}]
set rx_gap [expr {$die_side - $corner_end - [um [[$rx_pad getBBox] yMax]]}]
result clock_corner [expr {$clock_gap <= 20.0 && $rx_gap <= 20.0}] \
  [format "core_clk %.0f um and rx_clk %.0f um from the NW corner cell" $clock_gap $rx_gap]

# macro orientation
# Every SRAM has its pins on the bottom edge in R0. The pin edge must face
# logic: the core edge must lie at least one channel away, and every bank
# faces its partner bank, pin edge to pin edge, across the planned channel.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    return [list bottom [um [$box yMin]]]
  }
  return [list top [um [$box yMax]]]
}

foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    result orient_$name 0 "orientation $orient turns the pins sideways or away"
    continue
  }
  lassign [pin_edge $inst] edge position
  set room [expr {$edge eq "bottom" ? $position - $core_bottom : $core_top - $position}]
  set box [$inst getBBox]
  set facing {}
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$edge eq "bottom" && [$other_box yMax] <= [$box yMin]} {
      set gap [expr {$position - [um [$other_box yMax]]}]
    } elseif {$edge eq "top" && [$other_box yMin] >= [$box yMax]} {
      set gap [expr {[um [$other_box yMin]] - $position}]
    } else {
      continue
    }
    set room [expr {min($room, $gap)}]
    if {abs($gap - $target_channel) <= 0.5} {
      lappend facing $other
    }
  }
  set ok [expr {$room >= $target_channel - 0.5}]
  if {[[$inst getMaster] getName] eq $bank_master && [llength $facing] != 1} {
    set ok 0
  }
  foreach other $facing {
    if {[lindex [pin_edge $other] 0] eq $edge} {
      set ok 0
    }
  }
  result orient_$name $ok [format "%s, pins on the %s edge, %.1f um of room in front" $orient $edge $room]
}

# keep-outs
# No cell may stand in a halo: 15 um on the pin edge, 40 um on the others,
# within the core.
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    lappend cells [$inst getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [pin_edge $inst] edge position
  set bottom [expr {$edge eq "bottom" ? $target_halo_pin : $target_halo_other}]
  set top [expr {$edge eq "top" ? $target_halo_pin : $target_halo_other}]
  set x0 [expr {max([um [$box xMin]] - $target_halo_other, $core_left)}]
  set y0 [expr {max([um [$box yMin]] - $bottom, $core_bottom)}]
  set x1 [expr {min([um [$box xMax]] + $target_halo_other, $core_right)}]
  set y1 [expr {min([um [$box yMax]] + $top, $core_top)}]
  set intruders 0
  foreach cell $cells {
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
    }
  }
  result halo_[$inst getName] [expr {$intruders == 0}] "$intruders cells inside the halo"
}
result halo_settings [expr {$halo_pin == $target_halo_pin && $halo_other == $target_halo_other && $bank_channel == $target_channel}] \
  "flow settings: halos $halo_pin and $halo_other um, channel $bank_channel um"

# interface flops
# Every data pad has a flop on its core pin, through buffers that repair
# may have added, and each such flop lies within 100 um of that pin.
proc flops_behind {net pin {depth 0}} {
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set master [[$inst getMaster] getName]
    set other_pin [[$other getMTerm] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      if {($pin eq "p2c" && $other_pin eq "D") || ($pin eq "c2p" && $other_pin eq "Q")} {
        lappend found $other
      }
    } elseif {[regexp {^sg13g2_buf} $master] && $depth < 4} {
      set buffer_in [$inst findITerm A]
      set buffer_out [$inst findITerm X]
      if {$pin eq "p2c" && $other_pin eq "A"} {
        lappend found {*}[flops_behind [$buffer_out getNet] $pin [expr {$depth + 1}]]
      } elseif {$pin eq "c2p" && $other_pin eq "X"} {
        lappend found {*}[flops_behind [$buffer_in getNet] $pin [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set worst 0.0
set flops 0
set far {}
set missing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_pad_} $name]} {
    continue
  }
  set data_pad [regexp {^u_pad_(rx_[iq]_|tx_[ab]_|dec_|spi_mosi|spi_miso|irq)} $name]
  set found 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni {p2c c2p} || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok pad_x pad_y
    foreach other [flops_behind $net $pin] {
      lassign [$other getAvgXY] ok flop_x flop_y
      set distance [um [expr {abs($flop_x - $pad_x) + abs($flop_y - $pad_y)}]]
      set worst [expr {max($worst, $distance)}]
      incr flops
      incr found
      if {$distance > $target_interface} {
        lappend far [[$other getInst] getName]
      }
    }
  }
  if {$data_pad && $found == 0} {
    lappend missing $name
  }
}
result interface_flops [expr {[llength $missing] == 0 && [llength $far] == 0}] \
  [format "%d flops, farthest %.1f um from its pad pin (Manhattan)%s%s" $flops $worst \
    [expr {[llength $far] ? ", too far: [lrange $far 0 4]" : ""}] \
    [expr {[llength $missing] ? ", pads without a flop: [lrange $missing 0 4]" : ""}]]

# SRAM registers
# The register on each SRAM pin stands in the channel in front of it, within
# one channel width of the pin.
set worst 0.0
set registers 0
set far {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set driven [expr {[$iterm getIoType] eq "INPUT"}]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    foreach other [$net getITerms] {
      set pin [[$other getMTerm] getName]
      if {![regexp {^sg13g2_s?df} [[[$other getInst] getMaster] getName]]} {
        continue
      }
      if {!(($driven && $pin eq "Q") || (!$driven && $pin eq "D"))} {
        continue
      }
      lassign [$other getAvgXY] ok flop_x flop_y
      set distance [um [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]]
      set worst [expr {max($worst, $distance)}]
      incr registers
      if {$distance > $target_channel} {
        lappend far [[$other getInst] getName]
      }
    }
  }
}
result sram_registers [expr {$registers > 0 && [llength $far] == 0}] \
  [format "%d registers, farthest %.1f um from its SRAM pin (Manhattan)%s" $registers $worst \
    [expr {[llength $far] ? ", too far: [lrange $far 0 4]" : ""}]]

# scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_(df|dl)} $master]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# routing layers
# Signals may use Metal1 to TopMetal1, and TopMetal2 carries only supplies.
set limits [read [open signoff/pamir.limits.toml]]
regexp {top_layer = "([A-Za-z0-9]+)"} $limits -> limit_top
regexp {top_supply_layer = "([A-Za-z0-9]+)"} $limits -> limit_supply
result signal_layers [expr {$signal_layers eq $target_signal_layers && $limit_top eq [lindex $target_signal_layers end]}] \
  "flow [join $signal_layers ..], limits up to $limit_top"
result supply_layer [expr {[lindex $supply_layers end] eq $target_supply_layer && $limit_supply eq $target_supply_layer}] \
  "flow [join $supply_layers ..], limits up to $limit_supply"
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr high_signals
      }
    }
  }
}
result signal_wires [expr {$high_signals == 0}] "$high_signals signal shapes on TopMetal2"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
