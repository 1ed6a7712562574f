source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $build_dir/5_2_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing
# One mode is read in each session, named by the environment.
set sdc constraints/pamir_$::env(MODE).sdc
utl::redirectStringBegin
read_sdc $sdc
set text [utl::redirectStringEnd]
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "$sdc: $line"
  }
}

# unconstrained endpoints
# Scan inputs stay undriven until the chains are stitched, and a forwarded
# clock port carries its own generated clock. Both are counted, not failed.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set open_scan 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      incr open_scan
    }
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::redirectStringEnd]
set unstitched 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {$name in $clock_ports} {
    puts "note: $name is the source of a generated clock"
  } elseif {[regexp {/(SCD|SCE)$} $name]} {
    incr unstitched
  } else {
    fail "unconstrained endpoint $name"
  }
}
if {$unstitched != $open_scan} {
  fail "$unstitched unconstrained scan inputs, but $open_scan are unconnected"
}
puts "note: $unstitched scan inputs are not stitched yet"

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fail "expected 10 macros, found [llength $macros]"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    fail "power grid of $net is not in one piece"
  }
}

# legal placement
if {[catch {check_placement} result]} {
  fail "placement: $result"
}

if {$failures > 0} {
  error "$failures flow checks failed"
}
puts "flow checks passed in $::env(MODE) mode"
