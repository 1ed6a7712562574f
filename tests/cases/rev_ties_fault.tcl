# the open tie beside REV bit 9 taken out of a copy
read_db $::env(ODB)
set block [ord::get_db_block]

set tie [$block findInst "u_core\\/u_spi_regs\\/u_rev_9\\/tie.u_cell"]
if {$tie eq "NULL"} {
  puts "no tie cell for REV bit 9 in $::env(ODB)"
  exit 1
}
if {[[$tie getMaster] getName] eq "sg13g2_tiehi"} {
  lassign {sg13g2_tielo L_LO} other_master other_pin
} else {
  lassign {sg13g2_tiehi L_HI} other_master other_pin
}
set tie_box [$tie getBBox]

set removed ""
set removed_distance 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $other_master || [[$inst findITerm $other_pin] getNet] ne "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$tie_box xMin]) + abs([$box yMin] - [$tie_box yMin])}]
  if {$removed eq "" || $distance < $removed_distance} {
    set removed $inst
    set removed_distance $distance
  }
}
if {$removed eq ""} {
  puts "no open $other_master in $::env(ODB)"
  exit 1
}
puts [format "removed %s, %.2f um from REV bit 9" [$removed getName] [ord::dbu_to_microns $removed_distance]]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
write_db $::env(FAULT_ODB)
