# both NAND2s of the spare cluster nearest the core's centre taken into the
# logic of a copy of a database with spares
read_db $::env(ODB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cluster ""
set nearest 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+_[0-9]+)_nand2_a$} [$inst getName] -> name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$cluster eq "" || $distance < $nearest} {
    set cluster $name
    set nearest $distance
  }
}
if {$cluster eq ""} {
  puts "no spare cluster in $::env(ODB)"
  exit 1
}

# Each NAND2 drives the input of a logic inverter, which leaves the
# cluster with no free NAND2 and changes nothing else that the check reads.
set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* [$inst getName]]} {
    lappend loads $inst
  }
  if {[llength $loads] == 2} {
    break
  }
}
foreach suffix {a b} load $loads {
  set spare [$block findInst ${cluster}_nand2_$suffix]
  $spare setDoNotTouch 0
  set net [odb::dbNet_create $block fault_taken_$suffix]
  [$spare findITerm Y] connect $net
  set input [$load findITerm A]
  $input disconnect
  $input connect $net
  $spare setDoNotTouch 1
}
puts "taken both NAND2s of $cluster"
write_db $::env(FAULT_ODB)
