set reach 250.0
set required {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1
  sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 1 sg13g2_tielo 1
}

proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  fail "no readable database in ODB"
}
set odb $::env(ODB)
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}

# clusters by name
set member_pattern {^(spare_(c[0-9]+_[0-9]+|gap[0-9]+))_[a-z0-9_]+$}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $member_pattern [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare clusters in $odb"
}

# contents, ties and supplies
# Every signal input of a free spare must be driven by a tie cell of its own
# cluster. A metal-only change may take NAND2s, NOR2s and inverters, which
# then drive a load other than the cluster's ties, but each cluster must
# still hold a free cell of every kind, so that the reach below holds for
# each kind.
set faults 0
set centres {}
set in_use 0
set usable {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
dict for {cluster members} $clusters {
  set counts [dict create]
  set free [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    dict incr counts $master_name
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"
          && [$net getName] ni [list ${cluster}_high ${cluster}_low]} {
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "INPUT"} {
            set used 1
          }
        }
      }
    }
    if {$used && $master_name ni $usable} {
      puts "FAIL spares: $name ($master_name) is in use, only [join $usable {, }] may be taken"
      incr faults
    }
    if {$used} {
      incr in_use
    } else {
      dict incr free $master_name
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      puts "FAIL spares: $name is not placed"
      incr faults
    }
    if {![$inst isDoNotTouch]} {
      puts "FAIL spares: $name is not dont_touch"
      incr faults
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
          puts "FAIL spares: $name/$pin has no supply"
          incr faults
        }
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
      }
      if {$used && $driver eq ""} {
        puts "FAIL spares: $name/$pin is in use and floating"
        incr faults
      } elseif {!$used && ($driver eq "" || [[$driver getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}
          || ![string match ${cluster}_* [$driver getName]])} {
        puts "FAIL spares: $name/$pin is floating or not tied within $cluster"
        incr faults
      }
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict for {master count} $required {
    set found 0
    if {[dict exists $counts $master]} {
      set found [dict get $counts $master]
    }
    if {$found < $count} {
      puts "FAIL spares: $cluster has $found $master of $count"
      incr faults
    }
    if {$found > 0 && ![dict exists $free $master]} {
      puts "FAIL spares: $cluster holds no free $master"
      incr faults
    }
  }
  set count [llength $members]
  lappend centres $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# distance of every placed standard cell to its nearest cluster
# Fillers, taps and the spares themselves are left out, as are pads and
# macros.
set cells 0
set worst -1
set worst_cell ""
set worst_cluster ""
set over 0
set limit [ord::microns_to_dbu $reach]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [regexp $member_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest -1
  set nearest_cluster ""
  foreach {cluster cluster_x cluster_y} $centres {
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  incr cells
  if {$nearest > $limit} {
    incr over
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
    set worst_cluster $nearest_cluster
    set worst_x [ord::dbu_to_microns [expr {round($x)}]]
    set worst_y [ord::dbu_to_microns [expr {round($y)}]]
  }
}
if {$cells == 0} {
  fail "no placed standard cells in $odb"
}

set worst_text [format "worst %.1f um at %s (%.1f, %.1f), nearest %s" \
  [ord::dbu_to_microns [expr {round($worst)}]] $worst_cell $worst_x $worst_y $worst_cluster]
if {$over > 0} {
  puts "FAIL spares: $over of $cells cells over $reach um from a cluster, $worst_text"
  incr faults
}
if {$faults > 0} {
  exit 1
}
puts "PASS spares: [dict size $clusters] clusters with every kind free, $in_use cells in use, $cells cells within $reach um, $worst_text"
