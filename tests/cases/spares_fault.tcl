# the NAND2s of one cluster and of its neighbours used in a copy
read_db $::env(ODB)
set block [ord::get_db_block]
set kind sg13g2_nand2_1
set reach 250.0
set limit [ord::microns_to_dbu $reach]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A spare counts as unused here while its output drives nothing.
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "INPUT"} {
        return 0
      }
    }
  }
  return 1
}

# clusters and their unused NAND2s
set member_pattern {^(spare_(c[0-9]+_[0-9]+|gap[0-9]+))_[a-z0-9_]+$}
set clusters [dict create]
set spares [dict create]
set names {}
foreach inst [$block getInsts] {
  if {[regexp $member_pattern [$inst getName]]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  regexp $member_pattern $name -> cluster
  dict lappend clusters $cluster $inst
  if {[[$inst getMaster] getName] eq $kind && [unused $inst]} {
    dict lappend spares $cluster $inst
  }
}
if {[dict size $clusters] < 2} {
  puts "too few spare clusters in $::env(ODB)"
  exit 1
}
set centres [dict create]
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# The cluster nearest the core centre is taken with every cluster within
# reach of it, so that the cells around it have no unused NAND2 within reach.
# Corner clusters have too few cells around them to be sure of a fault.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set target ""
dict for {cluster position} $centres {
  lassign $position x y
  set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
  if {$target eq "" || $distance < $target_distance} {
    set target $cluster
    set target_distance $distance
  }
}
lassign [dict get $centres $target] target_x target_y
set taken {}
foreach cluster [lsort -dictionary [dict keys $centres]] {
  lassign [dict get $centres $cluster] x y
  if {abs($x - $target_x) + abs($y - $target_y) <= $limit} {
    lappend taken $cluster
  }
}

# logic cells with an output net and a load that can be moved
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [$master getName] in {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]
      || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend sources {*}[centre $inst] $net
    break
  }
}

# Each spare takes a nearby net on both inputs and drives one load moved off
# that net. The copy is not routed and its function is not kept.
proc movable_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && ![$inst isDoNotTouch]
        && ![string match spare_* [$inst getName]]} {
      return $iterm
    }
  }
  return ""
}
set used 0
foreach cluster $taken {
  if {![dict exists $spares $cluster]} {
    continue
  }
  lassign [dict get $centres $cluster] x y
  foreach spare [dict get $spares $cluster] {
    set best ""
    foreach {source_x source_y net} $sources {
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {($best eq "" || $distance < $best_distance) && [movable_load $net] ne ""} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "no net to connect [$spare getName] to"
      exit 1
    }
    set load [movable_load $best]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $best
      }
    }
    set output [odb::dbNet_create $block "[$spare getName]_out"]
    $load disconnect
    $load connect $output
    [$spare findITerm Y] connect $output
    incr used
  }
}

# reach left to an unused NAND2
set holders {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $kind && [unused $inst]} {
      lappend holders $cluster
      break
    }
  }
}
set worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp $member_pattern [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [centre $inst] x y
  set nearest -1
  foreach cluster $holders {
    lassign [dict get $centres $cluster] cluster_x cluster_y
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
  }
}
puts [format "used %d %s of %s, which leaves a cell %.1f um from the nearest unused one" \
  $used $kind [join $taken {, }] [ord::dbu_to_microns [expr {round($worst)}]]]
if {$worst <= $limit} {
  puts "no cell is left over $reach um from an unused $kind"
  exit 1
}
write_db $::env(FAULT_ODB)
