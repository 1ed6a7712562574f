# hold the other wires
# The router rips up and reroutes any neighbour that a new route meets,
# clock nets among them. Every other routed net is made special for the
# detailed route, with its wires copied into special wires, and gets its
# own wires back afterwards. Holding only the nets near the change left
# about 470 spacing markers where held and free wires meet, which the
# router cleared by moving the free ones.
proc hold_wires {touched} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    lappend names [$net getName]
  }
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name [lsort $names] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $touched $name] || $wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The router reads the guides of special nets too and stops on them
    # (DRT-0218), so they are kept aside with the wires.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  puts "eco: [llength $held] routed nets held"
  return $held
}

proc release_wires {held} {
  foreach item $held {
    lassign $item net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
}

proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}
