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

# drivers and loads of a net, an inout pin counting as both
proc net_ends {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set direction [$iterm getIoType]
    if {$direction in {OUTPUT INOUT}} {
      lappend drivers [[$iterm getInst] getName]
    }
    if {$direction in {INPUT INOUT}} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend loads [$bterm getName]
    }
  }
  return [list $drivers $loads]
}

# contents, ties and supplies
# A spare is used once an input is driven from outside its own cluster's tie
# cells or its output drives a load, and a tie cell once it drives a load
# outside its cluster. Every cell of the contents stays in the cluster,
# because a metal-only change removes none.
set faults 0
set centres {}
set held [dict create]
set used [dict create]
set used_cells [dict create]
dict for {cluster members} $clusters {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      puts "FAIL spares: $name is not placed"
      incr faults
    }

    set foreign 0
    set floating 0
    set outside_loads 0
    set output_net ""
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
      if {$net eq "NULL"} {
        if {[$iterm getIoType] eq "INPUT"} {
          puts "FAIL spares: $name/$pin is floating"
          incr faults
          incr floating
        }
        continue
      }
      lassign [net_ends $net] drivers loads
      if {[$iterm getIoType] eq "INPUT"} {
        if {[llength $drivers] == 0} {
          puts "FAIL spares: $name/$pin is floating"
          incr faults
          incr floating
        } elseif {[llength $drivers] > 1 || ![string match ${cluster}_tie* [lindex $drivers 0]]
                  || [[[$block findInst [lindex $drivers 0]] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
          incr foreign
        }
      } else {
        set output_net [$net getName]
        foreach load $loads {
          if {$master ni {sg13g2_tiehi sg13g2_tielo} || ![string match ${cluster}_* $load]} {
            incr outside_loads
          }
        }
      }
    }

    if {$foreign > 0 || $outside_loads > 0} {
      dict incr used $master
      if {$outside_loads == 0} {
        dict set used_cells $name nothing
      } elseif {$outside_loads == 1} {
        dict set used_cells $name "one load on $output_net"
      } else {
        dict set used_cells $name "$outside_loads loads on $output_net"
      }
      if {[$inst isDoNotTouch]} {
        puts "FAIL spares: $name is used but still dont_touch"
        incr faults
      }
      if {$outside_loads == 0} {
        puts "FAIL spares: $name is used but drives nothing"
        incr faults
      }
    } else {
      if {![$inst isDoNotTouch]} {
        puts "FAIL spares: $name is not dont_touch"
        incr faults
      }
      if {$floating == 0} {
        dict set held $master $cluster 1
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
  }
  set count [llength $members]
  dict set centres $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# placed standard cells
# Fillers, taps and the spares themselves are left out, as are pads and
# macros.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [regexp $member_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set cell_count [expr {[llength $cells] / 3}]
if {$cell_count == 0} {
  fail "no placed standard cells in $odb"
}

# reach of each kind
# Kinds held by the same clusters share one pass over the cells, which
# before any change is a single pass for all of them.
set holders_of [dict create]
foreach {master count} $required {
  set holders {}
  if {[dict exists $held $master]} {
    set holders [lsort -dictionary [dict keys [dict get $held $master]]]
  }
  dict lappend holders_of $holders $master
}
set limit [ord::microns_to_dbu $reach]
set results [dict create]
dict for {holders masters} $holders_of {
  set worst -1
  set worst_cell ""
  set worst_cluster ""
  set worst_x 0
  set worst_y 0
  set over 0
  foreach {name x y} $cells {
    set nearest -1
    set nearest_cluster ""
    foreach cluster $holders {
      lassign [dict get $centres $cluster] cluster_x cluster_y
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    if {$nearest < 0 || $nearest > $limit} {
      incr over
    }
    if {$nearest < 0} {
      continue
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
      set worst_cluster $nearest_cluster
      set worst_x $x
      set worst_y $y
    }
  }
  foreach master $masters {
    dict set results $master [list [llength $holders] $over $worst $worst_cell $worst_x $worst_y $worst_cluster]
  }
}

# report by kind
proc worst_text {worst cell x y cluster} {
  return [format "worst %.1f um at %s (%.1f, %.1f), nearest %s" \
    [ord::dbu_to_microns [expr {round($worst)}]] $cell \
    [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] $cluster]
}
puts [format "%-18s %8s %5s %10s  %s" kind clusters used "worst (um)" "cell, nearest cluster"]
set overall -1
set reach_faults {}
foreach {master count} $required {
  lassign [dict get $results $master] holders over worst cell x y cluster
  set used_count [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
  if {$worst < 0} {
    puts [format "%-18s %8d %5d %10s" $master $holders $used_count -]
  } else {
    puts [format "%-18s %8d %5d %10.1f  %s, %s" $master $holders $used_count \
      [ord::dbu_to_microns [expr {round($worst)}]] $cell $cluster]
  }
  if {$holders == 0} {
    lappend reach_faults "no cluster holds an unused $master"
  } elseif {$over > 0} {
    lappend reach_faults "$over of $cell_count cells over $reach um from a cluster with an unused $master,\
      [worst_text $worst $cell $x $y $cluster]"
  }
  if {$worst > $overall} {
    set overall $worst
    set overall_text [worst_text $worst $cell $x $y $cluster]
  }
}
foreach name [lsort -dictionary [dict keys $used_cells]] {
  puts "used: $name drives [dict get $used_cells $name]"
}
foreach message $reach_faults {
  puts "FAIL spares: $message"
  incr faults
}

if {$faults > 0} {
  exit 1
}
puts "PASS spares: [dict size $clusters] clusters, [dict size $used_cells] spares used,\
  $cell_count cells within $reach um of an unused cell of every kind, $overall_text"
