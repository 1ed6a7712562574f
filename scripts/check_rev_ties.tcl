set pair_reach 10.0

proc fail {message} {
  puts "FAIL rev ties: $message"
  exit 1
}

# register file of the release
# It is the copy that design.json lists unless SPI_REGS names another, as it
# does for the placed database, which is built from rtl/.
if {[info exists ::env(SPI_REGS)] && $::env(SPI_REGS) ne ""} {
  set source $::env(SPI_REGS)
} else {
  if {[catch {open design.json} file]} {
    fail "cannot read design.json: $file"
  }
  set listed [regexp -all -inline {"[^"]*spi_regs\.v"} [read $file]]
  close $file
  if {[llength $listed] != 1} {
    fail "design.json lists [llength $listed] spi_regs.v files, one expected"
  }
  set source [string trim [lindex $listed 0] {"}]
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

proc output_net {tie} {
  set pin [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  return [[$tie findITerm $pin] getNet]
}

# placed tie cells outside the spare clusters, by name
set ties [dict create sg13g2_tiehi {} sg13g2_tielo {}]
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $ties $master] || [$inst getPlacementStatus] in {NONE UNPLACED}
      || [regexp {^spare_(c[0-9]+_[0-9]+|gap[0-9]+)_} $name]} {
    continue
  }
  dict lappend ties $master $inst
}

# one pair a bit
# The pair is the kept tie cell and the nearest tie of the other value
# within reach, each tie serving one bit. While the kept tie drives the bit,
# its partner must be open. A metal-only change moves the bit's net to the
# partner, so once the kept tie is open the partner must drive the bit's
# net. That is the wrapper's net where the change kept it, and otherwise the
# net that the partner drives.
set faults 0
set pairs 0
set taken {}
set limit [ord::microns_to_dbu $pair_reach]
puts [format "%-4s %-6s %-44s %-44s %s" bit value driver open "distance (um)"]
for {set bit 0} {$bit < 16} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set expected [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie [$block findInst "u_core\\/u_spi_regs\\/u_rev_$bit\\/tie.u_cell"]
  if {$tie eq "NULL"} {
    puts "FAIL rev ties: bit $bit has no tie cell u_core/u_spi_regs/u_rev_$bit/tie.u_cell"
    incr faults
    continue
  }
  if {![$tie isDoNotTouch]} {
    puts "FAIL rev ties: bit $bit tie cell is not dont_touch"
    incr faults
  }
  set master [[$tie getMaster] getName]
  set other_master [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set kept_net [output_net $tie]
  set wrapper_net [$block findNet "u_core\\/u_spi_regs\\/u_rev_$bit\\/value"]

  lassign [centre $tie] x y
  set partner ""
  set partner_distance 0
  foreach other [dict get $ties $other_master] {
    if {[lsearch -exact $taken [$other getName]] >= 0} {
      continue
    }
    set other_net [output_net $other]
    if {$kept_net ne "NULL"} {
      if {$other_net ne "NULL" && $other_net ne $kept_net} {
        continue
      }
    } elseif {$other_net eq "NULL" || ($wrapper_net ne "NULL" && $other_net ne $wrapper_net)} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$partner eq "" || $distance < $partner_distance} {
      set partner $other
      set partner_distance $distance
    }
  }
  if {$partner eq "" || $partner_distance > $limit} {
    if {$kept_net ne "NULL"} {
      puts "FAIL rev ties: bit $bit has no open $other_master within $pair_reach um"
    } else {
      puts "FAIL rev ties: bit $bit tie cell is open and no $other_master within $pair_reach um drives the bit"
    }
    incr faults
    continue
  }
  lappend taken [$partner getName]
  if {$kept_net ne "NULL" && [output_net $partner] ne "NULL"} {
    puts "FAIL rev ties: bit $bit net [$kept_net getName] is driven by both ties of its pair"
    incr faults
    continue
  }
  if {$kept_net ne "NULL"} {
    set driver $tie
    set open $partner
  } else {
    set driver $partner
    set open $tie
  }

  set net [output_net $driver]
  if {$wrapper_net ne "NULL" && $wrapper_net ne $net} {
    puts "FAIL rev ties: bit $bit net u_core/u_spi_regs/u_rev_$bit/value is not driven by [$driver getName]"
    incr faults
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers ne [list [$driver getName]] || $loads == 0} {
    puts "FAIL rev ties: bit $bit net [$net getName] is not driven by [$driver getName] alone or has no load"
    incr faults
    continue
  }
  set driver_master [[$driver getMaster] getName]
  if {$driver_master ne $expected} {
    puts "FAIL rev ties: bit $bit is driven by [$driver getName] ($driver_master), REV $value needs $expected"
    incr faults
    continue
  }
  if {![$open isDoNotTouch]} {
    puts "FAIL rev ties: bit $bit open tie [$open getName] is not dont_touch"
    incr faults
  }
  incr pairs
  puts [format "%-4d %-6d %-44s %-44s %.2f" $bit $value [$driver getName] [$open getName] \
    [ord::dbu_to_microns $partner_distance]]
}

if {$faults > 0} {
  puts [format "FAIL rev ties: %d of 16 pairs for REV 0x%04X from %s in %s" $pairs $revision $source $odb]
  exit 1
}
puts [format "PASS rev ties: 16 pairs for REV 0x%04X from %s in %s" $revision $source $odb]
