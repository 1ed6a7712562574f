set pair_reach 10.0

proc fail {message} {
  puts "FAIL rev ties: $message"
  exit 1
}

# REV value from the register file
# A metal-only release reads it from its patched copy of the RTL.
set source rtl/spi_regs.v
if {[info exists ::env(REV_SOURCE)]} {
  set source $::env(REV_SOURCE)
}
if {[catch {open $source} file]} {
  fail "cannot read $source: $file"
}
set text [read $file]
close $file
if {![regexp {localparam\s+\[15:0\]\s+REVISION\s*=\s*16'h([0-9A-Fa-f_]+)\s*;} $text -> digits]} {
  fail "no 16-bit REVISION in $source"
}
set revision [scan [string map {_ {}} $digits] %x]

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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ties of the other value with an open output, by name
set open_ties [dict create sg13g2_tiehi {} sg13g2_tielo {}]
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $open_ties $master] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  if {[$output getNet] eq "NULL"} {
    dict lappend open_ties $master $inst
  }
}

# one pair a bit
# The kept tie must drive the bit's net alone and give the bit of REVISION.
# It is the tie cell of the bit's rev_bit wrapper until a metal-only
# release moves the net to the tie beside it. The nearest open tie of the
# other value within reach is taken, and a tie serves one bit only.
set faults 0
set pairs 0
set taken {}
set limit [ord::microns_to_dbu $pair_reach]
puts [format "%-4s %-6s %-13s %-14s %s" bit value kept other "distance (um)"]
for {set bit 0} {$bit < 16} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set expected [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set net [$block findNet "u_core\\/u_spi_regs\\/u_rev_$bit\\/value"]
  set drivers {}
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  if {$net eq "NULL" || [llength $drivers] != 1 || $loads == 0} {
    puts "FAIL rev ties: net u_core/u_spi_regs/u_rev_$bit/value is not driven by one tie cell or has no load"
    incr faults
    continue
  }
  set tie [lindex $drivers 0]
  set master [[$tie getMaster] getName]
  if {$master ne $expected} {
    puts "FAIL rev ties: bit $bit is driven by $master [$tie getName], REV $value needs $expected"
    incr faults
    continue
  }
  if {![$tie isDoNotTouch]} {
    puts "FAIL rev ties: bit $bit tie cell is not dont_touch"
    incr faults
  }

  set other_master [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  lassign [centre $tie] x y
  set best ""
  set best_distance 0
  foreach other [dict get $open_ties $other_master] {
    if {[lsearch -exact $taken [$other getName]] >= 0} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $limit} {
    puts "FAIL rev ties: bit $bit has no open $other_master within $pair_reach um"
    incr faults
    continue
  }
  if {![$best isDoNotTouch]} {
    puts "FAIL rev ties: bit $bit spare [$best getName] is not dont_touch"
    incr faults
  }
  lappend taken [$best getName]
  incr pairs
  puts [format "%-4d %-6d %-13s %-14s %.2f" $bit $value $master [$best getName] [ord::dbu_to_microns $best_distance]]
}

if {$faults > 0} {
  puts "FAIL rev ties: $pairs of 16 pairs in $odb"
  exit 1
}
puts [format "PASS rev ties: 16 pairs for REV 0x%04X in %s" $revision $odb]
