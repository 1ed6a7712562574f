# one spare cluster taken out of a copy of a database with spares
read_db $::env(ODB)
set block [ord::get_db_block]

set member_pattern {^(spare_(c[0-9]+_[0-9]+|gap[0-9]+))_[a-z0-9_]+$}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $member_pattern [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 2} {
  puts "too few spare clusters in $::env(ODB)"
  exit 1
}
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# The cluster goes whose cells would be left farthest from the next one.
# Cells near the core's corners are few here, so a fixed corner cluster may
# leave every cell within reach of its neighbours.
set left [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [regexp $member_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set first -1
  set second -1
  set first_cluster ""
  foreach {cluster cluster_x cluster_y} $centres {
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$first < 0 || $distance < $first} {
      set second $first
      set first $distance
      set first_cluster $cluster
    } elseif {$second < 0 || $distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $left $first_cluster] || [dict get $left $first_cluster] < $second} {
    dict set left $first_cluster $second
  }
}
set removed ""
set removed_distance 0
dict for {cluster distance} $left {
  if {$distance > $removed_distance} {
    set removed $cluster
    set removed_distance $distance
  }
}

foreach inst [dict get $clusters $removed] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach suffix {high low} {
  set net [$block findNet ${removed}_$suffix]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts [format "removed %s, which leaves a cell %.1f um from the next cluster" $removed [ord::dbu_to_microns [expr {round($removed_distance)}]]]
write_db $::env(FAULT_ODB)
