source flow/settings.tcl
source flow/common.tcl

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $mode"
}
set design pamir_chip
set corners {slow fast}
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# presence
set views [list $design.lef $design.v ${design}_pg.v $design.gds ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
}
foreach view $views {
  set path $view_dir/$view
  if {![file exists $path]} {
    result $view 0 "missing"
  } elseif {[file size $path] == 0} {
    result $view 0 "empty"
  } else {
    result $view 1 "[file size $path] bytes"
  }
}

# abstract
# The abstract is read into a database of its own, so that its macro does
# not meet the linked netlist. Its supply pins are left out of every
# comparison of pins below.
set lef_db [odb::dbDatabase_create]
set lef $view_dir/$design.lef
set lef_pins {}
set supplies {}
if {[catch {
  odb::read_lef $lef_db $platform_dir/lef/sg13g2_tech.lef
  odb::read_lef $lef_db $lef
} message]} {
  result [file tail $lef] 0 $message
} else {
  set master [$lef_db findMaster $design]
  if {$master eq "NULL" || $master eq ""} {
    result [file tail $lef] 0 "no macro $design"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    result [file tail $lef] [expr {[llength $lef_pins] > 0}] "[llength $lef_pins] signal pins, supplies $supplies"
  }
}

# netlist on the kit libraries
# The shift run links the netlist with supplies, so that both netlists are
# read back.
set netlist $view_dir/$design.v
if {$mode eq "shift"} {
  set netlist $view_dir/${design}_pg.v
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach sram [list $bank_master $table_master $return_master] {
  read_lef $sram_dir/lef/$sram.lef
}
read_libraries slow
set linked [expr {![catch {
  read_verilog $netlist
  link_design $design
} message]}]
if {$linked} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_name $port] ni $supplies} {
      lappend ports [get_name $port]
    }
  }
  set ports [lsort $ports]
  set instances [llength [[ord::get_db_block] getInsts]]
  result [file tail $netlist] [expr {$ports eq $lef_pins}] "[llength $ports] signal ports, $instances instances"
} else {
  result [file tail $netlist] 0 $message
  puts "$failures checks failed"
  exit 1
}

# constraints of the mode
# read_sdc only warns about a name that matches nothing, so every object
# named in the file is looked up again.
set sdc $view_dir/${design}_$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  result [file tail $sdc] 0 $message
} else {
  set file [open $sdc]
  set text [read $file]
  close $file
  set unmatched {}
  set lookups 0
  foreach {match kind names} [regexp -all -inline {\[get_(pins|ports|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
    foreach name $names {
      incr lookups
      if {![llength [get_$kind -quiet $name]]} {
        lappend unmatched "$kind $name"
      }
    }
  }
  set unmatched [lsort -unique $unmatched]
  set detail "[llength [all_clocks]] clocks, $lookups names, [llength $unmatched] unmatched"
  if {[llength $unmatched]} {
    append detail " ([join [lrange $unmatched 0 4] {, }])"
  }
  result [file tail $sdc] [expr {$lookups > 0 && ![llength $unmatched]}] $detail
}

# timing models
# Each model must describe exactly the signal ports of the netlist. A bus
# is listed both whole and by bit, and only its bits are compared.
foreach corner $corners {
  set model $view_dir/${design}_$corner.lib
  if {[catch {read_liberty $model} message]} {
    result [file tail $model] 0 $message
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    result [file tail $model] 0 "no cell $design in library ${design}_$corner"
    continue
  }
  set names {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    lappend names [get_property $pin name]
  }
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      lappend buses $bus
    }
  }
  set pins {}
  foreach name $names {
    if {$name ni $supplies && $name ni $buses} {
      lappend pins $name
    }
  }
  set pins [lsort $pins]
  result [file tail $model] [expr {$pins eq $ports}] "[llength $pins] pins"
}

# TX lane outputs
# The models have no clock-to-output arcs for the TX outputs, so the table
# of each corner must give every TX port of the netlist, and tx_clk at both
# edges.
set tx_ports {}
foreach port $ports {
  if {[string match tx_* $port]} {
    lappend tx_ports $port
  }
}
set expected {}
foreach port $tx_ports {
  if {$port eq "tx_clk"} {
    lappend expected "tx_clk fall" "tx_clk rise"
  } else {
    lappend expected "$port any"
  }
}
foreach corner $corners {
  set table $view_dir/pamir_tx_outputs_$corner.txt
  if {![file exists $table]} {
    result [file tail $table] 0 "missing"
    continue
  }
  set file [open $table]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  set problems {}
  if {![llength $tx_ports]} {
    lappend problems "the netlist has no TX port"
  }
  if {![string match "# flow/views.tcl, $design, $corner corner*" [lindex $lines 0]]} {
    lappend problems "first line does not name flow/views.tcl and the $corner corner"
  }
  set rows {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index $line 0] eq "#" || [lindex $fields 0] eq "pin"} {
      continue
    }
    if {[llength $fields] != 6} {
      lappend problems "unparsed line: $line"
      continue
    }
    lassign $fields pin edge core_min core_max clock_min clock_max
    set key "$pin $edge"
    if {$key in $rows} {
      lappend problems "$key given twice"
      continue
    }
    lappend rows $key
    set pairs [list $core_min $core_max]
    if {$pin ne "tx_clk"} {
      lappend pairs $clock_min $clock_max
    }
    set numbers 1
    foreach value $pairs {
      if {![string is double -strict $value]} {
        set numbers 0
      }
    }
    if {!$numbers} {
      lappend problems "$key: not a number"
      continue
    }
    foreach {low high} $pairs {
      if {$low > $high} {
        lappend problems "$key: minimum above maximum"
      }
    }
  }
  foreach key $expected {
    if {$key ni $rows} {
      lappend problems "no row for $key"
    }
  }
  foreach key $rows {
    if {$key ni $expected} {
      lappend problems "$key is no TX output of the netlist"
    }
  }
  if {[llength $problems]} {
    result [file tail $table] 0 [join [lrange $problems 0 4] "; "]
  } else {
    result [file tail $table] 1 "[llength $rows] rows for [llength $tx_ports] TX pins"
  }
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
