# A clock gate put between one SRAM clock pin and its leaf in a copy of the
# clock tree database, so that the tree stage's check must fail on it
# (Design review DR-28). The gate stands at the leaf's driver, so the new
# leaf keeps within the leaf bounds and no other check is touched.
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_slgcp_1]
set moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {$moved || ![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set leaf [$iterm getNet]
  set driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  set gate [odb::dbInst_create $block $master fault_sram_gate]
  set gated [odb::dbNet_create $block fault_sram_gclk]
  $gated setSigType CLOCK
  $iterm disconnect
  [$gate findITerm CLK] connect $leaf
  [$gate findITerm GCLK] connect $gated
  $iterm connect $gated
  lassign [$driver getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "[$inst getName]/A_CLK now below [$gate getName]"
  set moved 1
}
if {!$moved} {
  error "no SRAM clock pin found"
}
write_db $::env(FAULT_ODB)
