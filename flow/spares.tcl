# The placement stage calls it once the cells are legal, before the chains
# and the clock tree. The cells placed so far are held where they are.
proc place_spare_clusters {{max_pitch 190.0} {reach 200.0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "spares: filler [$inst getName] still placed, remove the fillers first"
    }
    if {[string match spare_* [$inst getName]]} {
      error "spares: [$inst getName] exists, the clusters are already placed"
    }
  }

  # cluster contents, by placement row
  set cluster_rows {
    {flop sg13g2_sdfrbpq_1}
    {nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1 nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1
     inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 tiehi sg13g2_tiehi tielo sg13g2_tielo}
    {mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 buf4 sg13g2_buf_4}
  }

  # The AND inputs of the NAND and the AOI are tied high and all others low,
  # so that every input sits at its non-controlling value. The flop is held in reset with its clock low,
  # so it is no clock-tree sink.
  set high_inputs {sg13g2_nand2_1 {A B} sg13g2_a21oi_1 {A1 A2}}

  # grid
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  set columns [expr {int(ceil($core_width / $max_pitch))}]
  set rows [expr {int(ceil($core_height / $max_pitch))}]
  set pitch_x [expr {$core_width / $columns}]
  set pitch_y [expr {$core_height / $rows}]

  # keep-outs
  # The legalizer also keeps out of soft blockages, such as the shadows
  # along the backs of the banks, so those count as well.
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox]
    }
  }

  # free sites in bins
  # A cluster starts at its grid point only where the bin around it has free
  # sites for twice its cells and one gap that takes the flop, and otherwise
  # at the nearest bin that has. In a packed area, such as a channel of the
  # memory island, the legalizer strings the cells out over a few hundred
  # microns.
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cluster_width 0
  set flop_width 0
  foreach cells $cluster_rows {
    foreach {name master_name} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      incr cluster_width [$master getWidth]
      set flop_width [expr {max($flop_width, [$master getWidth])}]
    }
  }
  set need [expr {2.0 * $cluster_width * $row_height}]

  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set bin [ord::microns_to_dbu 30.0]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set room [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} {
        continue
      }
      set open {}
      foreach span $spans {
        lassign $span start end
        if {[$keepout xMin] > $start} {
          lappend open [list $start [expr {min($end, [$keepout xMin])}]]
        }
        if {[$keepout xMax] < $end} {
          lappend open [list [expr {max($start, [$keepout xMax])}] $end]
        }
      }
      set spans $open
    }
    set occupied {}
    if {[dict exists $taken [$box yMin]]} {
      set occupied [lsort -integer -index 0 [dict get $taken [$box yMin]]]
    }
    set gaps {}
    foreach span $spans {
      lassign $span start end
      set cursor $start
      foreach cell $occupied {
        lassign $cell cell_start cell_end
        if {$cell_end <= $cursor || $cell_start >= $end} {
          continue
        }
        if {$cell_start > $cursor} {
          lappend gaps [list $cursor $cell_start]
        }
        set cursor [expr {max($cursor, $cell_end)}]
      }
      if {$cursor < $end} {
        lappend gaps [list $cursor $end]
      }
    }
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set j [expr {($row_y - $core_y) / $bin}]
    foreach gap $gaps {
      lassign $gap start end
      for {set i [expr {($start - $core_x) / $bin}]} {$i <= ($end - 1 - $core_x) / $bin} {incr i} {
        set x0 [expr {max($start, $core_x + $i * $bin)}]
        set x1 [expr {min($end, $core_x + ($i + 1) * $bin)}]
        set width [expr {$x1 - $x0}]
        if {[dict exists $room "$i $j"]} {
          lassign [dict get $room "$i $j"] area widest gap_x gap_y
        } else {
          lassign {0.0 0 0 0} area widest gap_x gap_y
        }
        set area [expr {$area + double($width) * $row_height}]
        if {$width > $widest} {
          set widest $width
          set gap_x [expr {($x0 + $x1) / 2}]
          set gap_y $row_y
        }
        dict set room "$i $j" [list $area $widest $gap_x $gap_y]
      }
    }
  }

  # grid points
  # A point over a macro, its halo or a blockage finds no room in its own
  # bin and moves. Moved points that land within a quarter pitch of another
  # cluster are dropped, because the channels of the memory island would
  # otherwise collect several clusters side by side.
  set fixed_points {}
  set moved_points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [ord::microns_to_dbu [expr {$core_left + ($column + 0.5) * $pitch_x}]]
      set y [ord::microns_to_dbu [expr {$core_bottom + ($row + 0.5) * $pitch_y}]]
      set key "[expr {($x - $core_x) / $bin}] [expr {($y - $core_y) / $bin}]"
      if {[dict exists $room $key]} {
        lassign [dict get $room $key] area widest gap_x gap_y
        if {$area >= $need && $widest >= $flop_width} {
          lappend fixed_points [list spare_c${row}_$column $gap_x $gap_y $key]
          continue
        }
      }
      lappend moved_points [list spare_c${row}_$column {*}[spare_room $room $need $flop_width $x $y]]
    }
  }
  set points {}
  set dropped 0
  set spacing [ord::microns_to_dbu [expr {($pitch_x + $pitch_y) / 8.0}]]
  foreach point [concat $fixed_points $moved_points] {
    lassign $point name x y key
    set crowded 0
    foreach other $points {
      lassign $other - other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) < $spacing} {
        set crowded 1
        break
      }
    }
    if {$crowded} {
      incr dropped
      continue
    }
    lappend points [list $name $x $y]
    dict set room $key [list 0.0 0 $x $y]
  }

  # gaps
  # Where the moved points leave a cell farther than the reach from every
  # cluster, a gap cluster goes to the free bin nearest that cell. The reach
  # is measured from the points, so it keeps a margin below 250 um for the
  # spread of the cells around their point. Where no bin within reach has
  # that much room, as in the channels of the memory island, a gap cluster
  # takes the nearest bin with free sites for its cells alone, and the
  # legalizer spreads them farther.
  set names {}
  set cells {}
  set nearest {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance -1
    foreach point $points {
      lassign $point - point_x point_y
      set to_point [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$distance < 0 || $to_point < $distance} {
        set distance $to_point
      }
    }
    lappend names [$inst getName]
    lappend cells $x $y
    lappend nearest $distance
  }
  set limit [ord::microns_to_dbu $reach]
  set gaps 0
  while {[tcl::mathfunc::max {*}$nearest] > $limit} {
    set index [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]
    set cell_x [lindex $cells [expr {2 * $index}]]
    set cell_y [lindex $cells [expr {2 * $index + 1}]]
    lassign [spare_room $room $need $flop_width $cell_x $cell_y] x y key
    if {abs($x - $cell_x) + abs($y - $cell_y) > $limit} {
      lassign [spare_room $room [expr {$need / 2.0}] 0 $cell_x $cell_y] x y key
    }
    if {abs($x - $cell_x) + abs($y - $cell_y) > $limit || $gaps >= 50} {
      error [format "spares: no room for a cluster within %.0f um of %s at (%.1f, %.1f) after %d gap clusters" \
        $reach [lindex $names $index] [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y] $gaps]
    }
    lappend points [list spare_gap$gaps $x $y]
    dict set room $key [list 0.0 0 $x $y]
    incr gaps
    set updated {}
    foreach {cell_x cell_y} $cells distance $nearest {
      lappend updated [expr {min($distance, abs($cell_x - $x) + abs($cell_y - $y))}]
    }
    set nearest $updated
  }

  # existing cells, held in place
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # clusters
  # The flop starts in the gap of its bin and the other cells in the rows
  # above and below it, and the legalizer moves each to the nearest free
  # sites.
  set spares {}
  set added 0
  foreach point $points {
    lassign $point prefix x y
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set members {}
    set line 0
    foreach cells $cluster_rows {
      set width 0
      foreach {name master_name} $cells {
        incr width [[$db findMaster $master_name] getWidth]
      }
      set cell_x [expr {$x - $width / 2}]
      set cell_x [expr {$core_x + (($cell_x - $core_x) / $site_width) * $site_width}]
      set cell_y [expr {$y + [lindex {0 1 -1} $line] * $row_height}]
      set cell_y [expr {$core_y + (($cell_y - $core_y) / $row_height) * $row_height}]
      foreach {name master_name} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        incr cell_x [$master getWidth]
        lappend members $inst
        incr added
      }
      incr line
    }
    foreach inst $members {
      set master_name [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master_name eq "sg13g2_tiehi" && $pin eq "L_HI"} {
          $iterm connect $high
        } elseif {$master_name eq "sg13g2_tielo" && $pin eq "L_LO"} {
          $iterm connect $low
        } elseif {[$iterm getIoType] ne "INPUT"} {
          continue
        } elseif {[dict exists $high_inputs $master_name] && $pin in [dict get $high_inputs $master_name]} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    lappend spares $prefix $x $y $members
  }

  # legalize the new cells only
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      puts "spares: existing cell $name moved"
      incr moved
    }
  }
  if {$moved > 0} {
    error "spares: $moved existing cells moved in legalization"
  }

  # spread of each cluster
  set spread 0
  set spread_cluster ""
  foreach {prefix x y members} $spares {
    foreach inst $members {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance > $spread} {
        set spread $distance
        set spread_cluster $prefix
      }
    }
  }

  # The supply pins are joined before the cells are marked, because a
  # dont_touch instance refuses any change to its pins (ODB-0370). A later
  # change that uses a spare must run unset_dont_touch on it first.
  global_connect
  set_dont_touch [get_cells spare_*]

  set clusters [expr {[llength $spares] / 4}]
  puts [format "spares: %d clusters on a %d by %d grid of %.1f by %.1f um, %d moved points dropped, %d gap clusters" \
    $clusters $columns $rows $pitch_x $pitch_y $dropped $gaps]
  puts [format "spares: %d cells added, widest cluster %s at %.1f um from its point" \
    $added $spread_cluster [ord::dbu_to_microns $spread]]
  return $clusters
}

# widest gap of the nearest bin with room for a cluster, and the bin's key
proc spare_room {room need flop_width x y} {
  set best ""
  set best_distance 0
  dict for {key free} $room {
    lassign $free area widest gap_x gap_y
    if {$area < $need || $widest < $flop_width} {
      continue
    }
    set distance [expr {abs($gap_x - $x) + abs($gap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $gap_x $gap_y $key]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free room for a cluster in the core"
  }
  return $best
}
