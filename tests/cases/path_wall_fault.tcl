# SRAM clock pins cut in a copy of the final database, so that the SRAM
# groups of the path wall find no path
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      $iterm disconnect
    }
  }
}
write_db $::env(FAULT_ODB)
